# Hook before the clock tree of fal_top: the project's trunk script, then the layers of the trunk
# nets, which only laypnr's set_net_routing can give a net.

source $::env(FAL_TRUNK_SCRIPT)

# Long trunk wires on the thick upper layers keep their delay and slew close to the estimate,
# and away from the crowded Metal2.
set trunk_nets [lmap inst [trunk_cells] { [[$inst findITerm X] getNet] getName }]
set_net_routing -layers Metal3-TopMetal1 [get_nets $trunk_nets]
