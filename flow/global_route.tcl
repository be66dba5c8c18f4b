# long and slow wires
# The kit's magic-derived rules give about 2.4 times the wire capacitance
# of the pattern rules, and a small gate on a long wire then dominates its
# path. Before global routing, wires over the length below get a buffer,
# and nets keep the slew margin below, with the tree already built.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(DATA_SLEW_MARGIN)
detailed_placement
