# Synthesis of one level by gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# registers
# Every register of the RTL keeps its own flip-flop and polarity, so that
# sign-off can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# sources and constraints
# Bits of unpacked arrays are named by their place in the whole array, as
# sign-off's reading of the RTL names them, so that registers pair by name.
read_rtl -arrays registers -top $top {*}$::env(SYNTH_FILES)
link_design
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clock gates
# Each enable of at least SYNTH_GATE_MIN_BITS register bits gets the kit's
# latch gate with a test enable, one gate for up to 8 bits, the kit's fanout
# limit. Synthesis ties the test enable low, and layout joins it to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS) -max_bits 8
if {$::env(SYNTH_GATE_EXCEPT) ne ""} {
  set_clock_gating -except $::env(SYNTH_GATE_EXCEPT)
}

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# netlist and the register of each bit, with the gate before it
write_netlist $out/$top.v
write_register_record $out/registers.tsv
puts "netlist $out/$top.v"
