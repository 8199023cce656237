# Placed top report
set work $::env(TOP_WORK)
set results $::env(TOP_RESULTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work/report

# Slow corner only
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
  }
}
read_liberty $::env(TILE_LIB_SLOW)
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Timing at SS
set report $work/report/timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_wns
report_tns
report_checks -path_delay max -format end -group_path_count 1
puts "paths: $report"

# Sum the core_clk endpoints apart, as the test clocks share the totals
set core_tns 0.0
set core_failing 0
foreach path [find_timing_paths -path_group core_clk -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set core_tns [expr {$core_tns + [get_property $path slack]}]
  incr core_failing
}
puts [format "core_clk: tns %.1f ps over %d failing endpoints" $core_tns $core_failing]

# Count the cells by kind
set block [ord::get_db_block]
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set port_cells [[$iterm getInst] getName] 1
  }
}
set spine 0
set ports 0
set taps 0
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr tiles
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[dict exists $port_cells [$inst getName]]} {
    incr ports
  } else {
    incr spine
  }
}
puts "cells: $spine spine, $ports at ports, $taps taps, $tiles tiles"

# Congestion from a trial global route, kept out of the database
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $work/report/congestion.rpt -verbose
puts "congestion: $work/report/congestion.rpt"
