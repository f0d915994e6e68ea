# Held nets are special wiring in the routing session of an ECO, and the
# router keeps its spacing to them but not the corner and end-of-line rules,
# which the routing check then finds between a touched net and a held one.
# This session reads the spliced DEF, in which every net is regular again,
# runs the detailed router's rule check and lists each held net that such a
# violation names in RELEASED, for the next round to route with the touched
# ones. It ends with status 3 when it adds a net, and fails on a violation
# with a supply net.
#
# ROUTED_DEF in, TOUCHED the nets routed in this round, RELEASED the list,
# LEFS the macros' abstracts beyond the kit's, REPORT the checker's report.
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(LEFS)]] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

proc read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]]]
  close $handle
  return $names
}
set touched {}
foreach name [read_list $::env(TOUCHED)] {
  dict set touched $name 1
}
set released [read_list $::env(RELEASED)]

drt::check_drc -output_file $::env(REPORT)
set handle [open $::env(REPORT)]
set report [read $handle]
close $handle

# one violation a block: its type, the nets it names and its box
set more {}
set found 0
foreach block [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
  set ours {}
  set others {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $block] {
    if {[dict exists $touched $name]} {
      lappend ours $name
    } else {
      lappend others $name
    }
  }
  if {[llength $ours] == 0} continue
  incr found
  set type [string trim [lindex [split $block \n] 0]]
  set nets [concat $ours $others]
  if {[llength $others] == 0} {
    puts "held drc: $type on [join $nets { and }], left to the routing check"
    continue
  }
  foreach name $others {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      error "held drc: $type between [join $ours {, }] and $name, which cannot be released"
    }
    if {$name ni $released && $name ni $more} {
      lappend more $name
    }
  }
  puts "held drc: $type between [join $ours {, }] and [join $others {, }]"
}
puts "held drc: $found violations on touched nets, [llength $more] held nets to be released"
if {[llength $more]} {
  set handle [open $::env(RELEASED) w]
  puts $handle [join [concat $released $more] \n]
  close $handle
  exit 3
}
