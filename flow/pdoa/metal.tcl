# pdoa metal-only change

source flow/pdoa/spare_procs.tcl
set dir $::env(FLOW_DIR)
file mkdir $dir
set block_db [ord::get_db_block]
spare_index

# Keep the places and masters of every cell, fill included
set released {}
foreach inst [$block_db getInsts] {
  dict set released [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Resolve a net of the patch
# A layout net is named by its driver's pin, and new nets are made once.
source $::env(METAL_PATCH)
set new_nets [dict create]
set touched [dict create]
proc metal_net {spec} {
  global new_nets block_db touched
  lassign $spec kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block_db $name]
        dict set touched $name new
      }
      return [dict get $new_nets $name]
    }
    layout {
      set net [[[spare_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "flow: $name/$pin has no net"
      }
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] branch
      }
      return $net
    }
    default {
      error "flow: the patch asks for a $kind net ($spec), which this step does not connect"
    }
  }
}

# Move a pin onto its new net; the net that it leaves is routed anew
proc metal_move {inst pin spec} {
  global touched
  set iterm [[spare_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "flow: $inst has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] destroy
  }
  $iterm connect [metal_net $spec]
}

# Wire the spares and the changed inputs
foreach connection $metal_connections {
  lassign $connection inst pin spec
  metal_move $inst $pin $spec
}
foreach change $metal_changed {
  lassign $change inst pin spec
  metal_move $inst $pin $spec
}
foreach register $metal_registers {
  lassign $register name spare
  puts "flow: $flow_step register $name is the spare flop $spare"
}

# Check that no cell was added, removed, moved or changed
set faults 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    puts "flow: $flow_step cell $name was added"
    incr faults
    continue
  }
  lassign [dict get $released $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
    puts "flow: $flow_step cell $name moved or changed"
    incr faults
  }
}
if {[llength [$block_db getInsts]] != [dict size $released]} {
  puts "flow: $flow_step the cell count changed"
  incr faults
}
if {$faults} {
  error "flow: $flow_step changed the base layers in $faults places"
}

# List the nets to route and the spares used
set file [open $dir/route_nets.txt w]
dict for {name mode} $touched {
  puts $file "$mode $name"
}
close $file
set used {}
foreach connection $metal_connections {
  set name [lindex $connection 0]
  if {$name ni $used} {
    lappend used $name
  }
}
foreach register $metal_registers {
  lappend used [lindex $register 1]
}
set file [open $dir/spares_used.txt w]
foreach name $used {
  set inst [spare_inst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [flow_um $x] [flow_um $y]]
}
close $file
puts "flow: $flow_step [llength $used] spares used, [dict size $touched] nets to route"
dict for {name mode} $touched {
  puts "flow: $flow_step route $mode $name"
}
