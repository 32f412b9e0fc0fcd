# ============================================================================
# boundary_nets.tcl
# Top nets joined to bank port nets in SPEF
# ============================================================================

# The fields of a SPEF line, read as text so that escaped names stay as
# they are
proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

# OpenSTA times a net by the parasitics of the highest net it joins, so a net
# that crosses a bank pin takes the top's extraction, which ends at the bank
# pin, and falls back to pin capacitances alone. Each such top net is written
# again with the bank's port net joined at the pin.
proc stitch_spef {top_spef bank_spef banks out_file} {

  # Port nets of the bank
  set channel [open $bank_spef]
  set names [dict create]
  set port_nets [dict create]
  set section ""
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP*} { set section map; continue }
      {\*PORTS*}    { set section ports; continue }
      {\*D_NET *}   {
        set net [lindex [words $line] 1]
        set port ""
        set conn {}
        set caps {}
        set resistors {}
        set section conn
        continue
      }
      {\*CONN*} { continue }
      {\*CAP*}  { set section [expr {$port eq "" ? "skip" : "cap"}]; continue }
      {\*RES*}  { set section [expr {$port eq "" ? "skip" : "res"}]; continue }
      {\*END*}  {
        if {$port ne ""} {
          dict set port_nets $port [list $net $conn $caps $resistors]
        }
        set section ""
        continue
      }
    }
    switch -- $section {
      map {
        set fields [words $line]
        if {[llength $fields] == 2} {
          dict set names {*}$fields
        }
      }
      conn {
        if {[string match {\*P *} $line]} {
          set port [lindex [words $line] 1]
        } elseif {[string match {\*I *} $line]} {
          lappend conn [lrange [words $line] 1 end]
        }
      }
      cap { lappend caps [words $line] }
      res { lappend resistors [words $line] }
    }
  }
  close $channel

  # Top nets, copied unless they meet a bank pin
  set channel [open $top_spef]
  set out [open $out_file w]
  set bank_keys [dict create]
  set section ""
  set joined 0
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP*} { set section map }
      {\*PORTS*}    { set section ports }
      {\*D_NET *}   { set section net; set block [list $line]; continue }
      {\*END*}      {
        if {$section eq "net"} {
          lappend block $line
          set merged [join_bank_nets $block $bank_keys $names $port_nets]
          if {$merged ne ""} {
            incr joined
            puts $out $merged
          } else {
            puts $out [join $block "\n"]
          }
          set section ""
          continue
        }
      }
    }
    if {$section eq "net"} {
      lappend block $line
      continue
    }
    set fields [words $line]
    if {$section eq "map" && [llength $fields] == 2 && [lindex $fields 1] in $banks} {
      dict set bank_keys {*}$fields
    }
    puts $out $line
  }
  close $channel
  close $out
  return $joined
}

# One top net with the port nets of the banks it meets, or "" if it meets none
proc join_bank_nets {block bank_keys bank_names port_nets} {
  set net [lindex [words [lindex $block 0]] 1]
  set conn {}
  set caps {}
  set resistors {}
  set junctions [dict create]
  set section ""
  foreach line [lrange $block 1 end-1] {
    switch -glob -- $line {
      {\*CONN*} { set section conn; continue }
      {\*CAP*}  { set section cap; continue }
      {\*RES*}  { set section res; continue }
    }
    switch -- $section {
      conn {
        set node [lindex [words $line] 1]
        set at [string first : $node]
        set key [string range $node 0 [expr {$at - 1}]]
        if {[string match {\*I *} $line] && $at > 0 && [dict exists $bank_keys $key]} {
          dict set junctions $node [list [dict get $bank_keys $key] [string range $node [expr {$at + 1}] end]]
        } else {
          lappend conn $line
        }
      }
      cap { lappend caps [lrange [words $line] 1 end] }
      res { lappend resistors [lrange [words $line] 1 end] }
    }
  }
  if {![dict size $junctions]} {
    return ""
  }

  # Each bank pin becomes an inner node of the top net, numbered above the
  # extractor's own, and each bank's nodes follow in a range of their own.
  # Coupling inside the bank is grounded, as read_spef does by default.
  set node_map [dict create]
  set number 90000
  dict for {node where} $junctions {
    dict set node_map $node $net:[incr number]
  }
  set ground {}
  foreach entry $caps {
    set nodes [lmap token [lrange $entry 0 end-1] {
      expr {[dict exists $node_map $token] ? [dict get $node_map $token] : $token}
    }]
    lappend ground "[join $nodes] [lindex $entry end]"
  }
  set series {}
  foreach entry $resistors {
    set nodes [lmap token [lrange $entry 0 1] {
      expr {[dict exists $node_map $token] ? [dict get $node_map $token] : $token}
    }]
    lappend series "[join $nodes] [lindex $entry 2]"
  }

  set offset 100000
  dict for {node where} $junctions {
    lassign $where bank port
    incr offset 100000
    if {![dict exists $port_nets $port]} continue
    lassign [dict get $port_nets $port] bank_net bank_conn bank_caps bank_resistors
    set own [dict create $port [dict get $node_map $node]]
    foreach entry $bank_conn {
      set pin [lindex $entry 0]
      set at [string first : $pin]
      set instance [string range $pin 0 [expr {$at - 1}]]
      if {[dict exists $bank_names $instance]} {
        set instance [dict get $bank_names $instance]
      }
      set name $bank/$instance[string range $pin $at end]
      dict set own $pin $name
      lappend conn "*I $name [join [lrange $entry 1 end]]"
    }
    set inner "^[string map {* \\*} $bank_net]:(\\d+)$"
    set rename {}
    foreach entry [concat $bank_caps $bank_resistors] {
      foreach token [lrange $entry 1 end-1] {
        if {[dict exists $own $token]} {
          dict set rename $token [dict get $own $token]
        } elseif {[regexp $inner $token -> index]} {
          dict set rename $token $net:[expr {$offset + $index}]
        }
      }
    }
    foreach entry $bank_caps {
      foreach token [lrange $entry 1 end-1] {
        if {[dict exists $rename $token]} {
          lappend ground "[dict get $rename $token] [lindex $entry end]"
          break
        }
      }
    }
    foreach entry $bank_resistors {
      lassign $entry index first second value
      lappend series "[dict get $rename $first] [dict get $rename $second] $value"
    }
  }

  set total 0.0
  foreach entry $ground {
    set total [expr {$total + [lindex $entry end]}]
  }
  set lines [list "*D_NET $net $total" "*CONN" {*}$conn "*CAP"]
  set index 0
  foreach entry $ground {
    lappend lines "[incr index] $entry"
  }
  lappend lines "*RES"
  set index 0
  foreach entry $series {
    lappend lines "[incr index] $entry"
  }
  lappend lines "*END"
  return [join $lines "\n"]
}
