// Decoder slice constants

package lid_slice_pkg;

  // queue entry kinds
  localparam logic [1:0] ENTRY_RUN = 2'd0;
  localparam logic [1:0] ENTRY_DECODE_ERROR = 2'd1;
  localparam logic [1:0] ENTRY_SEQUENCE_ERROR = 2'd2;

  // run modes
  localparam logic [1:0] MODE_COPY_LEFT = 2'd0;
  localparam logic [1:0] MODE_COPY_UP = 2'd1;
  localparam logic [1:0] MODE_PREDICT = 2'd2;

  // where the engine takes an operand from
  localparam logic [1:0] SOURCE_WORD = 2'd0;
  localparam logic [1:0] SOURCE_ENGINE = 2'd1;
  localparam logic [1:0] SOURCE_BUFFER = 2'd2;

  // header actions
  localparam logic [1:0] ACTION_SKIP = 2'd0;
  localparam logic [1:0] ACTION_ROWS = 2'd1;
  localparam logic [1:0] ACTION_SEQUENCE_ERROR = 2'd2;
  localparam logic [1:0] ACTION_CONFIG = 2'd3;

  // longest run header: mode, count and raw mask
  localparam int FIELD_BITS = 69;

  // binomial coefficient, for constant tables only
  function automatic int binomial(input int n, input int k);
    int result;
    result = 1;
    for (int i = 0; i < k; i++) begin
      result = result * (n - i) / (i + 1);
    end
    return result;
  endfunction

endpackage
