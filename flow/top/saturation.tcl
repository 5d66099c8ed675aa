# Saturation instances

# Keep every prx_post_sat out of repair
# The saturation ECO finds each instance by name and takes its 9-bit sum
# and its outputs as synthesized, so no step may resize, remove, copy or
# buffer its cells, its inner nets or the nets on its ports. Repair named
# fan-out buffers on an inner net as cells of the instance.
set block [ord::get_db_block]
set pattern {^u_ldpc\.g_lane\\\[[0-9]+\\\]\.u_lane\.u_sat/}
set cells 0
set nets {}
set port_nets {}
set instances {}
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr cells
  regexp {^(.*)/} [$inst getName] -> instance
  dict set instances $instance 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [$net getName] $net
    foreach other [$net getITerms] {
      if {![regexp $pattern [[$other getInst] getName]]} {
        dict set port_nets [$net getName] $net
        break
      }
    }
  }
}
dict for {name net} $nets {
  $net setDoNotTouch 1
}

# Weight the port nets for the placer
# Repair cannot buffer them, so their ends must stand close together. A
# saturation 600 um from its register broke the slew limit at global route.
dict for {name net} $port_nets {
  $net setWeight 4
}
if {[dict size $instances] != 32} {
  error "saturation: [dict size $instances] prx_post_sat instances found, 32 expected"
}
puts "saturation: $cells cells and [dict size $nets] nets of [dict size $instances] instances kept out of repair, [dict size $port_nets] of the nets on ports"
