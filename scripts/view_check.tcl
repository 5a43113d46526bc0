proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set side flat
if {[info exists env(VIEWS_SIDE)]} {
  set side $env(VIEWS_SIDE)
}
set corner slow
if {[info exists env(VIEWS_CORNER)]} {
  set corner $env(VIEWS_CORNER)
}
if {$side ni {flat model} || $corner ni {slow fast}} {
  stop "view check: side $side and corner $corner, expected flat or model and slow or fast"
}
set egq_dir build/egq
if {[info exists env(VIEWS_EGQ_DIR)]} {
  set egq_dir $env(VIEWS_EGQ_DIR)
}
set out build/reports/views
if {[info exists env(VIEWS_OUT)]} {
  set out $env(VIEWS_OUT)
}
set model_lib $egq_dir/abstract/egq_$corner.lib
if {[info exists env(VIEWS_LIB)]} {
  set model_lib $env(VIEWS_LIB)
}
set title "view check $corner"
file mkdir $out
set flat_table $out/flat_$corner.txt
set model_table $out/model_$corner.txt
file delete [set ${side}_table]

# A view can differ from the flat partition by its rounding (0.01 ps), by the
# interpolation of its load tables (about 0.2 ps), and at SS by the two points
# of late derate that its arcs take on wire as cell delay (1.45 ps on the
# longest output path of egq-19), so 2 ps are allowed.
set tolerance 2.0

# Setup and hold values of each input edge and the latest and earliest arrival
# at each output edge, in ps, with the clock arriving at the partition's pin at
# 0. The clock uncertainty is taken out, so that a check value reads the same
# from either side.
proc measure {period} {
  set_clock_uncertainty 0 [get_clocks core_clk]
  worst_slack -max
  worst_slack -min
  set values {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
        -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$end slack]]
        set arrival [sta::time_sta_ui [[[$end path] start_path] arrival]]
        if {[$end min_max] eq "max"} {
          set key [list $name setup $edge]
          set value [expr {$period - $arrival - $slack}]
        } else {
          set key [list $name hold $edge]
          set value [expr {$arrival - $slack}]
        }
        if {![dict exists $values $key] || $value > [dict get $values $key]} {
          dict set values $key $value
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach {quantity side} {latest max earliest min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path ne "NULL"} {
          dict set values [list $name $quantity $edge] [sta::time_sta_ui [$path arrival]]
        }
      }
    }
  }
  return $values
}

proc write_table {file period values} {
  set stream [open $file w]
  puts $stream "period $period"
  dict for {key value} $values {
    puts $stream [format "%s %s %s %.3f" {*}$key $value]
  }
  close $stream
}

# flat partition
# The constraints lose their driving cells, as for the views, because
# write_timing_model would count the clock port's driver into every arc.
if {$side eq "flat"} {
  set sdc_file [open constraints/egq_func.sdc]
  set lines [split [read $sdc_file] \n]
  close $sdc_file
  set flat_sdc $out/flat_$corner.sdc
  set sdc_file [open $flat_sdc w]
  puts $sdc_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $sdc_file

  set report_name "view check flat"
  set flat_session_only 1
  set env(FLAT_LEVEL) egq
  set env(FLAT_CORNER) $corner
  set env(FLAT_EGQ_DIR) $egq_dir
  source [file join [file dirname [info script]] flat_timing.tcl]

  set period [sta::time_sta_ui [[get_clocks core_clk] period]]
  set values [measure $period]
  if {![llength $values]} {
    stop "$title: nothing measured on the flat partition"
  }
  write_table $flat_table $period $values
  puts "$title: [dict size $values] values of the flat partition in $flat_table"
  exit 0
}

# model in a one-instance shell, read as the top reads it
set flow /opt/orfs/flow
if {[info exists env(FLOW_HOME)]} {
  set flow $env(FLOW_HOME)
}
set kit $flow/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
    $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
foreach file [concat $libraries $model_lib $flat_table] {
  if {![file exists $file]} {
    stop "$title: $file does not exist"
  }
}

suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_liberty $model_lib
set cell [get_lib_cells -quiet */egq]
if {[llength $cell] != 1} {
  stop "$title: $model_lib does not hold exactly one cell egq"
}

# The shell's ports take the model's names, so that a port missing from the
# model fails at the link against the netlist's list below.
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [get_name $port]
  if {$name in {VDD VSS}} continue
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  dict set ports $name "[sta::liberty_port_direction $port] $range$name;"
}
$iterator finish

set shell_file $out/shell_$corner.v
set stream [open $shell_file w]
puts $stream "module shell ([join [dict keys $ports] {, }]);"
dict for {name declaration} $ports {
  puts $stream "  $declaration"
}
puts $stream "  egq u_egq ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $shell_file
if {[catch {link_design shell} message]} {
  stop "$title: shell not linked, $message"
}

# The netlist's ports must all be in the model.
set netlist [open $egq_dir/6_final.v]
set text [read $netlist]
close $netlist
if {![regexp {module egq\s*\(([^;]*)\);} $text -> netlist_ports]} {
  stop "$title: no module egq in $egq_dir/6_final.v"
}
foreach name [regexp -all -inline {[A-Za-z_][\w]*} $netlist_ports] {
  if {![dict exists $ports $name]} {
    stop "$title: port $name of the netlist is not in $model_lib"
  }
}

# flat table
set stream [open $flat_table]
set flat {}
set period ""
foreach line [split [read -nonewline $stream] \n] {
  if {[regexp {^period (\S+)$} $line -> period]} continue
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    close $stream
    stop "$title: line not parsed in $flat_table: $line"
  }
  dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $stream
if {$period eq "" || ![dict size $flat]} {
  stop "$title: $flat_table holds no period or no values"
}

# constraints as the top sets them on the partition's pins
set env(SIGNOFF_ROLE) $corner
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_load 10 [all_outputs]
source flow/common/derate.tcl
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

set model [measure $period]
write_table $model_table $period $model

# comparison
# A value on one side only is a miss too: a check or an arc that the model
# lost, or one that it made up.
set compared {}
set misses {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key pin quantity edge
  if {![dict exists $model $key]} {
    dict lappend misses $quantity [list 1e30 [format "%s %s not in the model, flat %.2f" $pin $edge [dict get $flat $key]]]
    continue
  }
  if {![dict exists $flat $key]} {
    dict lappend misses $quantity [list 1e30 [format "%s %s not in the flat partition, model %.2f" $pin $edge [dict get $model $key]]]
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
  dict lappend compared $quantity [list $difference $pin $edge]
  if {abs($difference) > $tolerance} {
    dict lappend misses $quantity [list [expr {abs($difference)}] [format "%s %s model %.2f flat %.2f difference %+.2f" \
      $pin $edge [dict get $model $key] [dict get $flat $key] $difference]]
  }
}

puts "$title: $model_lib against $egq_dir/6_final.v, model less flat, tolerance $tolerance ps"
set failed {}
foreach quantity {setup hold latest earliest} {
  if {![dict exists $compared $quantity]} {
    dict lappend misses $quantity [list 1e30 "no value compared"]
  } else {
    set sorted [lsort -real -index 0 [dict get $compared $quantity]]
    lassign [lindex $sorted 0] low low_pin low_edge
    lassign [lindex $sorted end] high high_pin high_edge
    puts [format "%-8s %4d values, %+.2f ps (%s %s) to %+.2f ps (%s %s)" $quantity [llength $sorted] \
      $low $low_pin $low_edge $high $high_pin $high_edge]
  }
  if {[dict exists $misses $quantity]} {
    set list [dict get $misses $quantity]
    lappend failed "$quantity [llength $list]"
    foreach miss [lrange [lsort -real -decreasing -index 0 $list] 0 9] {
      puts "  miss $quantity [lindex $miss 1]"
    }
    if {[llength $list] > 10} {
      puts "  miss $quantity and [expr {[llength $list] - 10}] more"
    }
  }
}
if {[llength $failed]} {
  stop "$title: values beyond $tolerance ps or on one side only: [join $failed {, }]"
}
puts "PASS $title: [dict size $model] values within $tolerance ps"
