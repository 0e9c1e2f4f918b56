# A placed fal_top whose fabric mux takes scan_clk through two sg13g2_inv_1, for the trunk script

set block [ord::get_db_block]
set fab_mux [[lindex [[[$block findBTerm fab_clk] getNet] getITerms] 0] getInst]
set input [$fab_mux findITerm A1]
set net [$input getNet]
set box [$fab_mux getBBox]

# Two inverters ahead of the mux, where placement's repair once put them
$net setDoNotTouch 0
$input disconnect
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
foreach index {1 2} {
    set inst [odb::dbInst_create $block $inverter scan_inverter_$index]
    set output [odb::dbNet_create $block scan_inverter_${index}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set net $output
}
$input connect $net
puts "[$fab_mux getName]/A1 now driven through scan_inverter_1 and scan_inverter_2"

source $::env(FAL_TRUNK_SCRIPT)
