# Hand-off views

# Read the final layout and one corner's libraries
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set constraints constraints/anafi_lar_$mode.sdc
if {![file exists $constraints]} {
    puts "write_views: no mode $mode ($constraints)"
    exit 1
}
switch $corner {
    slow {
        set stdcell_lib sg13g2_stdcell_slow_1p08V_125C
        set io_lib sg13g2_io_slow_1p08V_3p0V_125C
        set sram_corner slow_1p08V_125C
    }
    typical {
        set stdcell_lib sg13g2_stdcell_typ_1p20V_25C
        set io_lib sg13g2_io_typ_1p2V_3p3V_25C
        set sram_corner typ_1p20V_25C
    }
    fast {
        set stdcell_lib sg13g2_stdcell_fast_1p32V_m40C
        set io_lib sg13g2_io_fast_1p32V_3p6V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        puts "write_views: no corner $corner"
        exit 1
    }
}
read_db $::env(VIEW_DB)
read_liberty $platform/lib/$stdcell_lib.lib
read_liberty $platform/lib/$io_lib.lib
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$sram_corner.lib
}

# Read the corner's parasitics
# These are the sign-off command's own for this corner (maximum RC at slow, minimum at fast, nominal at typical),
# so the timing view and the SPEF that goes with it are those that signed the layout off. A net whose pins
# differ from the file's shows as partly annotated, which a file of another layout gives.
set spef $::env(VIEW_SPEF)
if {![file exists $spef]} {
    puts "write_views: no parasitics $spef"
    exit 1
}
source $platform/setRC.tcl
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    puts "write_views: $spef is not of this layout: $annotation"
    exit 1
}

# Source the mode's constraints without a drive on the clock ports
# write_timing_model keeps the input drives, so the board driver's delay would be added to the clock latency
# behind every arc. The parent design times its own driver into the clock pin.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
}
source $constraints
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

# Write the timing view
set_propagated_clock [all_clocks]
set library anafi_lar_${mode}_$corner
write_timing_model -library_name $library $views/$library.lib
puts "write_views: $views/$library.lib"

# Write the mode-free views once
# The functional session of each corner copies its SPEF, and the typical one writes the netlist, LEF and SDC.
if {$mode eq "func"} {
    file copy -force $spef $views/anafi_lar_$corner.spef
    puts "write_views: $views/anafi_lar_$corner.spef"
    if {$corner eq "typical"} {
        write_verilog $views/anafi_lar.v
        write_abstract_lef $views/anafi_lar.lef
        file copy -force constraints/anafi_lar.sdc $views/anafi_lar.sdc
        puts "write_views: $views/anafi_lar.v, anafi_lar.lef and anafi_lar.sdc"
    }
}
puts "write_views: $mode $corner done"
