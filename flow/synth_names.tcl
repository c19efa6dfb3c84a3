# ORFS synthesis with every flip-flop named after its RTL register element

# ORFS already names each flop after the net it drives (rename -wire) ahead of dfflibmap. Yosys
# merges the constant-index ports of a register array into wide ports, though, and widens the
# memory to match, so memory_map names the flops after words of several elements (stage_srtt[9]
# bit 12 came out as stage_srtt[0][92]). The procs below note the element and word widths around
# the coarse synthesis and give those flops and nets their element names back. They are defined
# before ORFS imports the Yosys commands, so the import keeps them in place of the stock synth
# and hilomap.

proc objects {selection} {
  set prefix "$::env(DESIGN_NAME)/"
  lmap object [split [string trim [tee -q -s result.string select -list $selection]] "\n"] {
    string range $object [string length $prefix] end
  }
}

# Element width before synthesis and word width after it, for each widened register array
proc synth {args} {
  set top $::env(DESIGN_NAME)
  if {[info exists ::word_factor]} {
    yosys synth {*}$args
    return
  }

  set element_width [dict create]
  set marker "\$$top."
  foreach memory [split [string trim [tee -q -s result.string select -list m:*]] "\n"] {
    set slash [string last / $memory]
    set module [string range $memory 0 [expr {$slash - 1}]]
    set at [string first $marker $module]
    if {$module eq $top} {
      set path ""
    } elseif {$at > 0} {
      set path "[string range $module [expr {$at + [string length $marker]}] end]."
    } else {
      error "synth_names: module $module is not named after its instance"
    }
    foreach line [split [tee -q -s result.string dump $memory] "\n"] {
      # RTLIL leaves out a width of 1
      if {[regexp {^\s*memory\s} $line]} {
        if {![regexp {\swidth (\d+)\s} $line -> width]} { set width 1 }
        dict set element_width "$path[string range $memory [expr {$slash + 1}] end]" $width
      }
    }
  }

  # Every register of the RTL keeps a flop of its own. Yosys merges flops of equal next state
  # (opt_merge), across the hierarchy too: flat synthesis gave lane 0's calendar and pacing lane
  # 1's time pipeline, undid the RTL's timing copies of the flow pipeline, and left 1,938 RTL
  # registers without a partner in the rtl check. The flops are marked keep after unread ones are
  # removed, here and again after the register arrays are mapped; opt_dff still removes
  # constant flops, and hilomap clears the mark.
  set at [lsearch -exact $args -run]
  if {$at < 0 || [lindex $args [expr {$at + 1}]] ne ":fine"} { error "synth_names: expected synth -run :fine, got $args" }
  set base [lreplace $args $at [expr {$at + 1}]]
  yosys synth {*}$base -run :coarse
  yosys proc
  if {"-flatten" in $base} { yosys flatten }
  yosys opt_clean
  yosys setattr -set keep 1 t:\$*dff*
  yosys synth {*}$base -run coarse:fine

  set ::word_factor [dict create]
  foreach memory [objects t:\$mem_v2] {
    set memory_id [rtlil::get_param -string $top $memory MEMID]

    # tables that memory_bmux2rom made from constant selects hold no flops
    if {[string index $memory_id 0] eq "\$"} continue
    set array [string range $memory_id 1 end]
    if {![dict exists $element_width $array]} { error "synth_names: no element width for $array" }
    set element [dict get $element_width $array]
    set width [rtlil::get_param -uint $top $memory WIDTH]
    if {$width != $element} { dict set ::word_factor $array [list $element [expr {$width / $element}]] }
  }
  puts "synth_names: [dict size $element_width] register arrays, [dict size $::word_factor] widened"

  # Register arrays to flops now, so that their words are kept as well
  yosys memory_map
  yosys opt_clean
  yosys setattr -set keep 1 t:\$*dff*
  puts "synth_names: [llength [objects t:\$*dff*]] flops kept"
}

# Widened words back to elements, nets and flops alike. This runs after ABC and ORFS's own
# splitnets, since a rename ahead of ABC changes the order of its inputs and with it the mapping.
proc hilomap {args} {
  set moves {}
  foreach name [concat [objects w:*] [objects t:*DFF*]] {
    if {![regexp {^(.+)\[(\d+)\]\[(\d+)\](\$[^\]]*)?$} $name -> array word bit suffix]} continue
    if {![dict exists $::word_factor $array]} continue
    lassign [dict get $::word_factor $array] element factor
    set index [expr {$word * $factor + $bit / $element}]

    # An element of one bit is named by its index alone, as the RTL names it (stage_valid[3])
    if {$element == 1} {
      lappend moves $name "$array\[$index\]$suffix"
    } else {
      lappend moves $name "$array\[$index\]\[[expr {$bit % $element}]\]$suffix"
    }
  }

  # Through temporary names, since a new name can be the old name of another bit
  yosys cd $::env(DESIGN_NAME)
  foreach {old new} $moves { yosys rename $old "$new\$element" }
  foreach {old new} $moves { yosys rename "$new\$element" $new }
  yosys cd ..
  puts "synth_names: [expr {[llength $moves] / 2}] nets and flops renamed"

  # The keep mark has done its work; flops that later steps left unread go
  set flops [llength [objects t:*DFF*]]
  yosys setattr -unset keep t:*
  yosys opt_clean
  puts "synth_names: [expr {$flops - [llength [objects t:*DFF*]]}] unread flops removed after mapping"

  yosys hilomap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
