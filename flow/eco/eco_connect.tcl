# ===========================================================================
# eco_connect.tcl : connection lists of the ECO edits
# ===========================================================================

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Rows of a tab-separated list under its header line
proc read_list {path header} {
  set rows {}
  set file [open $path]
  if {[gets $file] ne $header} {
    error "ECO: $path does not start with '$header'"
  }
  set width [llength [split $header \t]]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != $width} {
      error "ECO: cannot parse '$line' in $path"
    }
    lappend rows $fields
  }
  close $file
  if {[llength $rows] == 0} {
    error "ECO: $path is empty"
  }
  return $rows
}

# Each (instance, pin, net) row moves the pin to the net, made where it is
# new. The result holds the nets that lost or gained a pin and the counts.
proc apply_connections {connections insts_name nets_name} {
  upvar $insts_name named_insts $nets_name named_nets
  set touched [dict create]
  set created 0
  set connected 0
  set moved 0
  foreach connection $connections {
    lassign $connection name pin net_name
    set inst [dict get $named_insts $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $name has no pin $pin"
    }
    if {[dict exists $named_nets $net_name]} {
      set net [dict get $named_nets $net_name]
    } else {
      set net [odb::dbNet_create $::block $net_name]
      dict set named_nets $net_name $net
      incr created
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] eq [$net getName]} {
        continue
      }
      dict set touched [$old getName] $old
      $iterm disconnect
      incr moved
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    incr connected
  }
  dict create touched $touched created $created connected $connected moved $moved
}
