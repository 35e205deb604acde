# Layout period

# Synthesis and every layout stage of both levels run at the 130 MHz grade,
# so that one layout meets both grades. Sign-off's functional constraints set
# the period of their own grade.
set core_period 7.6923
