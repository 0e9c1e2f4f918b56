# Top pin placement

source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]
set die_centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set core_left [microns [[$block getCoreArea] xMin]]
set core_bottom [microns [[$block getCoreArea] yMin]]

proc pin_at {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Site ports under their partition
# Each port lines up with the partition pin that it feeds or is fed from,
# through its port register (siteN_vec_fail[3] under vec_fail[3] of u_siteN).
foreach inst [instances_of fal_site] {
    if {![regexp {u_site(\d+)$} [$inst getName] -> site]} {
        error "cannot tell the site of [$inst getName]"
    }
    set site_bottom [microns [lindex [$inst getLocation] 1]]
    foreach centre [pin_centres $inst] {
        lassign $centre pin x y
        if {$y > $site_bottom + 5.0 || $pin eq "site_clk"} {
            continue
        }
        set port site${site}_[regsub {^site_} $pin {}]
        if {[$block findBTerm $port] ne "NULL"} {
            pin_at $port Metal2 $x $die_bottom
        }
    }
}

# Clocks at the southwest corner
set x [expr {$core_left + 9.6}]
foreach port [list scan_clk {*}[ports_matching site*_clk]] {
    pin_at $port Metal2 $x $die_bottom
    set x [expr {$x + 4.8}]
}

# Scan ports on the west edge, south end
set y [expr {$core_bottom + 4.2}]
set ports [list scan_mode scan_en]
foreach input [ports_matching scan_in*] output [ports_matching scan_out*] {
    lappend ports $input $output
}
foreach port $ports {
    pin_at $port Metal3 $die_left $y
    set y [expr {$y + 1.26}]
}

# Fabric clock at the centre of the north edge, bus inputs to its west and outputs to its east
pin_at fab_clk Metal2 $die_centre $die_top
set inputs [list fab_rst_n ahb_hsel {*}[ports_matching ahb_htrans*] ahb_hwrite {*}[ports_matching ahb_hsize*] \
    ahb_hready {*}[ports_matching ahb_haddr*] {*}[ports_matching ahb_hwdata*]]
set outputs [list ahb_hreadyout ahb_hresp {*}[ports_matching ahb_hrdata*]]
set x $die_centre
foreach port $inputs {
    set x [expr {$x - 1.44}]
    pin_at $port Metal2 $x $die_top
}
set x $die_centre
foreach port $outputs {
    set x [expr {$x + 1.44}]
    pin_at $port Metal2 $x $die_top
}

# Every port must have a place by now
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
