# ===========================================================================
# placed_endpoints.tcl : core endpoints under a slack bound, by class
# ===========================================================================

set threshold $::env(ENDPOINT_SLACK_BOUND)
set report_file $::env(ENDPOINT_REPORT)

source flow/libraries.tcl
read_db $::env(ENDPOINT_DB)
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# A path is classed by the first rule that matches its start or end point.
# Names are those of the flat netlist, so a class follows the RTL instance.
set rules {
    "reset recovery"         end   {*/RESET_B *.SET_B *.RESET_B}
    "SRAM read data"         start {*u_macro/dout1*}
    "bank update"            end   {*u_macro/din0* *u_macro/addr0* *u_macro/wmask0* *u_macro/csb0*}
    "SRAM read address"      end   {*u_macro/addr1* *u_macro/csb1*}
    "SRAM port gates"        end   {*u_write_gate* *u_read_gate*}
    "output ports"           end   {out_*}
    "filter adder tree"      end   {u_filter.*}
    "steering"               end   {u_steer*}
    "crossbar"               end   {u_crossbar.*}
    "bank registers"         end   {u_bank_*}
    "surface detect"         end   {u_surface.*}
    "seabed search, tracker" end   {u_seabed.*}
    "frame control"          end   {u_frame.*}
    "status and ring"        end   {u_status.* u_ring.*}
    "lane deskew"            end   {u_deskew.* u_lane*}
    "output format"          end   {u_output.*}
}

proc path_class {start end} {
    foreach {class side patterns} $::rules {
        set name [expr {$side eq "start" ? $start : $end}]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }
    return "other"
}

# ---------------------------------------------------------------------------
# Endpoints of core_clk paths
# ---------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -to [get_clocks core_clk] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $threshold]

set counts [dict create]
set worst [dict create]
set lines {}
foreach path_end $path_ends {
    set path [$path_end path]
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    set slack [$path_end slack]
    set class [path_class $start $end]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
    lappend lines [list $class [format %.3f [sta::time_sta_ui $slack]] $start $end]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set stream [open $report_file w]
puts $stream [format "Core endpoints under %.2f ns of setup slack, core period %s ns, %s" \
    $threshold $::env(CORE_PERIOD) $::env(ENDPOINT_DB)]
puts $stream ""
puts $stream [format "%-24s %9s %10s" Class Endpoints "Worst (ns)"]
foreach class [lsort [dict keys $counts]] {
    puts $stream [format "%-24s %9d %10.3f" $class [dict get $counts $class] \
        [sta::time_sta_ui [dict get $worst $class]]]
}
puts $stream [format "%-24s %9d" Total [llength $lines]]
puts $stream ""
foreach line [lsort -index 1 -real $lines] {
    puts $stream [format "%-24s %8s  %s -> %s" {*}$line]
}
close $stream
puts "placed_endpoints: [llength $lines] endpoints under $threshold ns, see $report_file"
