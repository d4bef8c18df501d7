# REPAIR
# Margins beyond the ECO constraints, on the start's extracted wires. With a 5 ps setup
# margin the lane paths into the input queue came out of the reroute up to 14 ps below
# their repaired slack, so setup is repaired 20 ps beyond the constraint. The slew repair
# takes no BUFx2 or BUFx3, which were too weak for the wires that they were given.
# Drivers of pins above 81 ps first take their SLVT twins, which add no area, and the
# slew repair buffers only above 85.5 ps (5% margin): with 10% the ECO ended at 81.0 ps
# worst and 53.05% utilization (eco-bank-2), so the reroute moved no pin over the target.
set eco_slew_margin_pct 5
set eco_swap_slew_ps 81
set eco_setup_margin_ps 20
set eco_hold_margin_ps 5
set routed_repair_dont_use {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}
