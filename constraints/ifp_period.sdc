# The level's clk_ref period and every figure that follows from it
#
# Both speed grades read the same mode constraints. They differ only in the
# clk_ref period: 8.333 ns for the 120 MHz level (the default) and 7.5 ns for
# the 133 MHz grade, which sets IFP_CLK_REF_PERIOD as a Tcl variable (a mode
# variable of the sign-off configuration) or in the environment (the layout
# flow). The chip sets the Tcl variable before it sources a mode's file.
if {[info exists ::IFP_CLK_REF_PERIOD]} {
  set ::ifp_ref_period $::IFP_CLK_REF_PERIOD
} elseif {[info exists ::env(IFP_CLK_REF_PERIOD)]} {
  set ::ifp_ref_period $::env(IFP_CLK_REF_PERIOD)
} else {
  set ::ifp_ref_period 8.333
}
if {![string is double -strict $::ifp_ref_period] || $::ifp_ref_period <= 0} {
  error "ifp_period.sdc: IFP_CLK_REF_PERIOD is not a period in ns: $::ifp_ref_period"
}

# Setup uncertainty: 3% of a clock's period, rounded up to the next
# picosecond (3% of 8.333 ns is 0.24999 ns, which gives 0.25 ns). The product
# is first rounded to a femtosecond, so that 3% of 7.5 ns stays 0.225 ns.
proc ifp_setup_uncertainty {period} {
  expr {ceil(round($period * 0.03 * 1e6) / 1e3) / 1e3}
}

# The clk_half period, twice clk_ref's
set ::ifp_half_period [expr {2 * $::ifp_ref_period}]

# Minimum pulse of clk_core: the specification's 4.1 ns at the 120 MHz
# period of 8.333 ns, scaled by the period and given to the picosecond
# (3.690 ns at 7.5 ns)
set ::ifp_min_pulse [expr {round(4.1 * $::ifp_ref_period / 8.333 * 1e3) / 1e3}]

# Bound of the crossings, the reset input and the scan crossings: one clk_ref
# period
set ::ifp_max_delay $::ifp_ref_period
