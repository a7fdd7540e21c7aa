r03 Placement gate checks
=========================

Global placement now ends with three gate checks (``flow/place/flow_checks.tcl``), so that the
flow stops on an unconstrained endpoint, a macro that is not fixed inside the core or that
overlaps another, or a supply pin that is not on a supply net. A constraint that matches nothing
is caught by the sign-off command's early check, which CI runs on the same placed DEF.

On the slice of run r02 all three passed:

::

  gate: PASS no unconstrained endpoint
  gate: PASS 4 macros fixed inside the core and apart
  gate: PASS every supply pin on a supply net

The checks were then run on a copy of that database read without its SDC, with one SRAM set back
to PLACED and one cell's VDD pin disconnected. Each check failed and the stage stopped:

::

  gate: FAIL unconstrained endpoints
  gate: macro u_store/u_banks.g_bank\[0\].u_sram.u_macro is PLACED, not fixed
  gate: FAIL 1 macro placement faults
  gate: supply pin _1210_/VDD is not on a supply net
  gate: FAIL 1 supply pins unconnected
  Error: bad.tcl, 13 gate: 3 placement gate checks failed
