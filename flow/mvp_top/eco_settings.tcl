# ECO ON THE ROUTED TOP (flow/common/eco_route.tcl, flow/common/skew.tcl)
# Kept apart from settings.tcl so that a change here redoes the ECO stage alone.
set clock_gate_master      ICGx*
# No skew cell is set, so the skew step is left out: on run r22's routed top (run r23) its 27 buffers,
# placed in free sites with no other cell moved, left routing their 35 nets again at 829 to 6,032
# violations an iteration (trial e6), and the stage could not end clean. With a cell named here, such
# as BUFx4_ASAP7_75t_R, the step runs.
set clock_gate_skew_step   15        ;# ps of room that a gate needs for one more buffer
set clock_gate_skew_rounds 2
set clock_gate_skew_hold_corner FF
set clock_gate_skew_skip   {g_lane*} ;# the lanes' gates clock port registers
set eco_repair_rounds      3         ;# rounds of the last repair on the routes
set eco_stack_reach        0.4       ;# um from a router marker within which supply via stacks go
set eco_marker_limit       30        ;# most markers that the ECO stage mends by supply stacks
set macro_clock_rounds     3         ;# rounds of earlier clocks for macros that launch late ends
set slew_share             0.1       ;# share of a slew limit that a resized driver keeps in hand
set clock_slew_bound       60        ;# ps at a register or clock gate clock pin, the bound of make clock-arrivals
set clock_slew_cell        BUFx4f_ASAP7_75t_R
# share of the bound that a clock pin's wire must add to its driver's slew for a buffer to go in
# front of it: on trial t2's top, u_window.u_high_buffer.gen_entry[12].value_bits[31] saw 75.4 ps
# at SS (64.5 ps at TT) with 25.9 ps of it from the wire, and the nine other pins over 60 ps at SS
# took at most 3.0 ps from their wires (40.8 to 45.3 ps at TT)
set clock_slew_wire_share  0.25
set clock_slew_reach       20        ;# um within which slow clock pins share one buffer
# ps of worst setup slack below the margin that a slew mend may cost: in trial t1 of run r24 the
# data slew mend cost 0.1 ps and the clock pin buffers 0.3 ps at -12.5 ps, so both were taken back,
# and the closing repair then took the top from -12.5 ps to +12.4 ps
set eco_slew_setup_cost    2
