# INPUTS
foreach name {SPEED_DEF SPEED_SPEF SPEED_SDC SPEED_PATHS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "class paths: FAIL, $name names no readable file"
    exit 1
  }
}
set corner slow
if {[info exists ::env(SPEED_CORNER)]} {
  set corner $::env(SPEED_CORNER)
}
set corner_suffix {slow {slow_1p08V_125C slow_1p08V_125C max} fast {fast_1p32V_m40C fast_1p32V_m55C min}}
if {![dict exists $corner_suffix $corner]} {
  puts "class paths: FAIL, SPEED_CORNER is $corner, not one of [dict keys $corner_suffix]"
  exit 1
}
lassign [dict get $corner_suffix $corner] cell_suffix macro_suffix side
if {$corner eq "slow"} {
  foreach name {SPEED_CHAIN_STAGE SPEED_CHAIN_WIRE} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      puts "class paths: FAIL, $name gives no delay of the flow's chain fit"
      exit 1
    }
  }
  set stage_delay $::env(SPEED_CHAIN_STAGE)
  set wire_delay $::env(SPEED_CHAIN_WIRE)
}
set mode func
if {[info exists ::env(SPEED_MODE)]} {
  set mode $::env(SPEED_MODE)
}
set out_dir [file dirname $::env(SPEED_PATHS)]
if {[info exists ::env(SPEED_OUT)]} {
  set out_dir $::env(SPEED_OUT)
}
file mkdir $out_dir

# PATH LIST
# One worst path a class and scene, as scripts/slack_classes.py writes them
set channel [open $::env(SPEED_PATHS)]
gets $channel header
if {$header ne "mode\tcorner\tside\tclass\tcheck\tslack\tendpoint\tstartpoint\tlabel"} {
  puts "class paths: FAIL, $::env(SPEED_PATHS) is no path list of the slack classes"
  exit 1
}
set wanted {}
while {[gets $channel line] >= 0} {
  if {[llength [split $line \t]] != 9} {
    puts "class paths: FAIL, unread line in $::env(SPEED_PATHS): $line"
    exit 1
  }
  lassign [split $line \t] row_mode row_corner row_side key check slack endpoint startpoint class
  if {$row_mode eq $mode && [string match ${corner}_* $row_corner] && $row_side eq $side} {
    lappend wanted [list $class $check $slack $endpoint $startpoint]
  }
}
close $channel
if {![llength $wanted]} {
  puts "class paths: FAIL, no $mode $corner $side path in $::env(SPEED_PATHS)"
  exit 1
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}

# DESIGN
# The routed database comes from the router, whose schema is newer than openroad reads, so the
# layout is read from its DEF, which is also what sign-off extracted
read_def $::env(SPEED_DEF)
read_spef $::env(SPEED_SPEF)

# CONSTRAINTS
# Port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
set_propagated_clock [all_clocks]

# Sign-off names a bus bit of an instance as inst[3]/PIN[5]; only the instance part is a pattern
proc find_pin {name} {
  set at [string last / $name]
  if {$at < 0} {
    set found [get_ports -quiet $name]
  } else {
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$at - 1}]]]
    set found [get_pins -quiet $instance/[string range $name [expr {$at + 1}] end]]
  }
  if {[llength $found] != 1} {
    error "no single pin or port $name"
  }
  return $found
}

# Midway between early and late, as the flow and sign-off take a clock arrival
proc midway {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2}]
}

# Splits a full_clock_expanded report into launch and capture clock, arcs and required-time terms
proc breakdown {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    error "report without a startpoint"
  }
  set start_instance [lindex [split $start /] 0]
  set parts [dict create launch 0.0 input 0.0 first 0.0 cells 0.0 wires 0.0 arrival "" edge 0.0 \
    capture 0.0 uncertainty 0.0 crpr 0.0 margin 0.0 output 0.0 required "" slack "" other 0.0]
  set state clock
  set previous 0.0
  set capture_seen 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Startpoint|Endpoint|Path|Cap|\()} $line]} {
      continue
    }
    # The summary under the required time repeats both times, the arrival negated
    if {[regexp {^([-0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> value]} {
      dict set parts slack $value
      continue
    }
    if {$state eq "done"} {
      continue
    }
    if {[regexp {^([-0-9.]+)\s+data arrival time$} $line -> time]} {
      dict set parts arrival $time
      set state required
      continue
    }
    if {[regexp {^([-0-9.]+)\s+data required time$} $line -> time]} {
      dict set parts required $time
      set state done
      continue
    }
    set numbers {}
    set rest $line
    while {[regexp {^([-0-9.]+)\s+(.*)$} $rest -> number rest]} {
      lappend numbers $number
    }
    if {[llength $numbers] < 2} {
      error "unread report line: $line"
    }
    set delay [lindex $numbers end-1]
    set time [lindex $numbers end]
    set pin_line [regexp {^[v^] (\S+) \((\S+)\)$} $rest -> pin cell]
    if {$state eq "required"} {
      switch -regexp -- $rest {
        {^clock \S+ \((rise|fall) edge\)$} -
        {^(max|min)_delay$} {dict set parts edge $time}
        {^clock source latency$} {}
        {^clock uncertainty$} {dict set parts uncertainty $delay}
        {^clock reconvergence pessimism$} {dict set parts crpr $delay}
        {^library (setup|hold|recovery|removal) time$} {dict set parts margin $delay}
        {^output external delay$} {dict set parts output $delay}
        default {
          if {!$pin_line} {
            error "unread required-time line: $line"
          }
          dict set parts capture [expr {$time - [dict get $parts edge]}]
        }
      }
      continue
    }
    if {$state eq "clock"} {
      if {[regexp {^[v^] input external delay$} $rest]} {
        dict set parts launch $previous
        dict set parts input $delay
        set state first
        continue
      }
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $rest] || $rest eq "clock source latency"} {
        set previous $time
        continue
      }
      if {!$pin_line} {
        error "unread launch line: $line"
      }
      if {$pin eq $start && $cell eq "in"} {
        # A port with no clock of its own starts the data path at once
        dict set parts launch 0.0
        dict set parts first $delay
        set state data
        continue
      }
      set previous $time
      if {[string first $start_instance/ $pin] == 0} {
        dict set parts launch $time
        set state first
      }
      continue
    }
    if {!$pin_line} {
      error "unread data line: $line"
    }
    if {$state eq "first"} {
      dict set parts first $delay
      set state data
    } elseif {[llength $numbers] == 4 && $cell ne "out"} {
      dict set parts cells [expr {[dict get $parts cells] + $delay}]
    } else {
      dict set parts wires [expr {[dict get $parts wires] + $delay}]
    }
  }
  foreach key {arrival required slack} {
    if {[dict get $parts $key] eq ""} {
      error "report without $key"
    }
  }
  set arrival [expr {[dict get $parts launch] + [dict get $parts input] + [dict get $parts first] \
    + [dict get $parts cells] + [dict get $parts wires]}]
  if {abs($arrival - [dict get $parts arrival]) > 0.002} {
    error "arcs add up to $arrival ns, the report's arrival is [dict get $parts arrival] ns"
  }
  return $parts
}

proc report_path {side from through to} {
  set options [list -path_delay $side -fields {slew cap input_pins} -format full_clock_expanded -digits 4]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$through ne ""} {
    lappend options -through $through
  }
  lappend options -to $to
  with_output_to_variable text [list report_checks {*}$options]
  return $text
}

# Startpoint argument of a sign-off name: a port, a register or an SRAM bit through its instance
proc start_arguments {name} {
  if {[string first / $name] < 0} {
    return [list [find_pin $name] ""]
  }
  set pin [find_pin $name]
  return [list [get_cells -of_objects $pin] $pin]
}

proc rst_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc ns {value} {
  return [format %+.3f $value]
}

# WORST PATH OF EACH CLASS
set report_file [open $out_dir/class_paths_$corner.rpt w]
set rows {}
set failures 0
set worst_own ""
set worst_signoff ""
foreach entry $wanted {
  lassign $entry class check signoff_slack endpoint startpoint
  if {[catch {
    lassign [start_arguments $startpoint] from through
    set text [report_path $side $from $through [find_pin $endpoint]]
  } message]} {
    puts "class paths: FAIL, $class: $message"
    incr failures
    continue
  }
  puts $report_file "CLASS $class\n$text"
  if {[catch {breakdown $text} parts]} {
    puts "class paths: FAIL, $class: $parts"
    incr failures
    continue
  }
  set own [dict get $parts slack]
  if {abs($own - $signoff_slack) > 0.005} {
    puts "class paths: $class slack [ns $own] ns here against [ns $signoff_slack] ns in sign-off"
  }
  if {$worst_own eq "" || $own < $worst_own} {
    set worst_own $own
  }
  if {$worst_signoff eq "" || $signoff_slack < $worst_signoff} {
    set worst_signoff $signoff_slack
  }
  lappend rows [list $class [ns [dict get $parts launch]] [ns [dict get $parts input]] [ns [dict get $parts first]] \
    [ns [dict get $parts cells]] [ns [dict get $parts wires]] [ns [dict get $parts edge]] \
    [ns [dict get $parts capture]] [ns [dict get $parts uncertainty]] [ns [dict get $parts crpr]] \
    [ns [dict get $parts margin]] [ns [dict get $parts output]] [ns $own] [ns $signoff_slack]]
}
close $report_file
if {![llength $rows]} {
  puts "class paths: FAIL, no path of any class was timed"
  exit 1
}
set check_name [expr {$side eq "max" ? "setup" : "hold"}]
puts "\nclass paths: worst path of each class, $mode, $corner, $check_name (ns)\n"
puts [rst_table [list class launch "input delay" "first arc" cells wires edge capture uncertainty CRPR \
  $check_name "output delay" slack sign-off] $rows]
puts [format "\nclass paths: worst %s slack %s ns here, %s ns in sign-off" $check_name [ns $worst_own] [ns $worst_signoff]]
if {abs($worst_own - $worst_signoff) > 0.005} {
  puts "class paths: FAIL, the worst slack differs from sign-off's by more than 5 ps"
  incr failures
}

# SRAM READS AND CLOCKS
# Slow corner only: the lead each read needs and the earliest clock the tree can give
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival clk]

  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set srams [lsort -command {apply {{a b} {
    set front_a [string match u_front* [get_full_name $a]]
    set front_b [string match u_front* [get_full_name $b]]
    if {$front_a != $front_b} { return [expr {$front_b - $front_a}] }
    string compare [get_full_name $a] [get_full_name $b]
  }}} $srams]
  if {[llength $srams] != 10} {
    puts "class paths: FAIL, [llength $srams] SRAMs found, not 10"
    exit 1
  }

  set lead_rows {}
  set lead_file [open $out_dir/sram_reads.rpt w]
  set chains {}
  foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
    set sram_arrival [midway $clock_pin]

    # Worst read and the outgoing slack of all read registers
    set ends [find_timing_paths -from $sram -path_delay max -group_path_count 200 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "class paths: FAIL, no read path from $name"
      incr failures
      continue
    }
    # Path ends last only until the next search, so their endpoints are taken first
    set endpoint [get_property [lindex $ends 0] endpoint]
    set register_cells [lsort -unique [lmap end $ends {get_cells -of_objects [get_property $end endpoint]}]]
    set after [find_timing_paths -from $register_cells -path_delay max -group_path_count 1]
    set after_slack n/a
    if {[llength $after]} {
      set after_slack [ns [get_property [lindex $after 0] slack]]
    }
    set register_clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name == CLK"]
    set text [report_path max $sram "" $endpoint]
    puts $lead_file "SRAM $name\n$text"
    if {[catch {breakdown $text} parts]} {
      puts "class paths: FAIL, read of $name: $parts"
      incr failures
      continue
    }
    set register_arrival [midway $register_clock]
    set access [dict get $parts first]
    set after_access [expr {[dict get $parts cells] + [dict get $parts wires]}]
    set setup [expr {-[dict get $parts margin]}]
    set uncertainty [expr {-[dict get $parts uncertainty]}]
    set period [dict get $parts edge]
    set had [expr {$register_arrival - $sram_arrival}]
    set derate [expr {$had - ([dict get $parts capture] - [dict get $parts launch] + [dict get $parts crpr])}]
    set needed [expr {$access + $after_access + $setup + $uncertainty + $derate - $period}]
    # The SDC derates late cell delays by 1.05
    set needed_plain [expr {$needed - $access + $access / 1.05}]
    dict set chains $name [list $sram $clock_pin $sram_arrival $register_arrival $needed]
    lappend lead_rows [list [string map {.u_macro ""} $name] [ns $access] [ns $after_access] [ns $setup] [ns $derate] \
      [ns $needed] [ns $needed_plain] [format %.3f $sram_arrival] [format %.3f $register_arrival] [ns $had] \
      [ns [expr {$mean - $sram_arrival}]] [ns [expr {$needed + $mean - $register_arrival}]] \
      [ns [dict get $parts slack]] $after_slack]
  }
  close $lead_file
  puts [format "\nclass paths: SRAM reads, %s, register mean %.3f ns, uncertainty and period from the path (ns)\n" $corner $mean]
  puts [rst_table {SRAM access after setup derate "lead needed" "1.0 x access" "SRAM clock" "register clock" \
    "lead had" "over mean" "needed over mean" slack "registers' own"} $lead_rows]

  # Chains as built: from the branch driver along single-load buffer nets to the SRAM clock pin
  proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
  }
  set chain_nets {}
  set chain_rows {}
  set fit {0.0 0.0 0.0 0.0 0.0}
  dict for {name entry} $chains {
    lassign $entry sram clock_pin sram_arrival
    set iterm [[sta::sta_to_db_inst $sram] findITerm A_CLK]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set net [$iterm getNet]
    set stages 0
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$net getITermCount] != 2 \
          || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend chain_nets [$net getName]
      incr stages
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set branch [$net getFirstOutput]
    lassign [location [$branch getInst]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set branch_pin [get_pins [[$branch getInst] getName]/[[$branch getMTerm] getName]]
    set delay [expr {$sram_arrival - [midway $branch_pin]}]
    dict lappend chains $name $stages $distance $delay $pin_x $pin_y [$net getName]
    lassign $fit ss sd dd st dt
    set fit [list [expr {$ss + $stages * $stages}] [expr {$sd + $stages * $distance}] \
      [expr {$dd + $distance * $distance}] [expr {$st + $stages * $delay}] [expr {$dt + $distance * $delay}]]
  }
  lassign $fit ss sd dd st dt
  set determinant [expr {$ss * $dd - $sd * $sd}]
  if {abs($determinant) <= 1e-6 * $ss * $dd} {
    puts "class paths: FAIL, the chains' stages and lengths give no fit"
    exit 1
  }
  set extracted_stage [expr {($st * $dd - $dt * $sd) / $determinant}]
  set extracted_wire [expr {($ss * $dt - $sd * $st) / $determinant * 1000}]

  # Ungated branches of the tree, the root first
  set port_net [[$block findBTerm clk] getNet]
  set branches {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next eq "NULL" || [lsearch -exact $chain_nets [$next getName]] >= 0} {
        continue
      }
      set pin [get_pins [$inst getName]/X]
      lappend branches [list [$inst getName] [midway $pin] {*}[location $inst]]
      lappend queue $next
    }
  }
  lassign [lindex $branches 0] root root_arrival root_x root_y
  puts [format "\nclass paths: tree root %s at x %.0f um, arrival %.3f ns, %d ungated branches" \
    $root [expr {$root_x / double($dbu)}] $root_arrival [llength $branches]]
  puts [format "class paths: chains take %.3f ns a stage and %.3f ns a millimetre as printed by the flow, %.3f and %.3f extracted" \
    $stage_delay $wire_delay $extracted_stage $extracted_wire]

  proc earliest {arrival x y pin_x pin_y dbu stage_delay wire_delay} {
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set stages [expr {1 + int(ceil($distance / 600.0))}]
    return [list [expr {$arrival + $stages * $stage_delay + $distance / 1000.0 * $wire_delay}] $stages $distance]
  }
  set built_rows {}
  dict for {name entry} $chains {
    lassign $entry sram clock_pin sram_arrival register_arrival needed stages distance delay pin_x pin_y branch_net
    lassign [earliest $root_arrival $root_x $root_y $pin_x $pin_y $dbu $stage_delay $wire_delay] from_root root_stages root_distance
    set from_root_extracted [lindex [earliest $root_arrival $root_x $root_y $pin_x $pin_y $dbu $extracted_stage $extracted_wire] 0]
    set best ""
    foreach branch $branches {
      lassign $branch branch_name arrival x y
      set reached [lindex [earliest $arrival $x $y $pin_x $pin_y $dbu $extracted_stage $extracted_wire] 0]
      if {$best eq "" || $reached < [lindex $best 1]} {
        set best [list $branch_name $reached]
      }
    }
    set label [string map {.u_macro ""} $name]
    lappend built_rows [list $label $branch_net $stages [format %.0f $distance] [format %.3f $delay] \
      [format %.3f $sram_arrival] [format "%.0f, %.0f" [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
    lappend chain_rows [list $label $root_stages [format %.0f $root_distance] \
      [format %.3f $from_root] [ns [expr {$needed - ($register_arrival - $from_root)}]] \
      [format %.3f $from_root_extracted] [ns [expr {$needed - ($register_arrival - $from_root_extracted)}]] \
      [lindex $best 0] [format %.3f [lindex $best 1]] [ns [expr {$needed - ($register_arrival - [lindex $best 1])}]]]
  }
  puts "\nclass paths: SRAM clock chains as built (ns, um)\n"
  puts [rst_table {SRAM branch stages um delay "SRAM clock" "clock pin x, y"} $built_rows]
  puts "\nclass paths: earliest SRAM clock from the root and from the best ungated branch (ns, um); short is the lead still missing\n"
  puts [rst_table {SRAM stages um "root, flow fit" short "root, extracted fit" short "best branch" \
    "branch, extracted fit" short} $chain_rows]
}

if {$failures} {
  puts "class paths: FAIL"
  exit 1
}
puts "class paths: done"
