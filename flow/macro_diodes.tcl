# SRAM INPUT DIODES
# The SRAMs' abstracts give each input its gate area but not the metal inside the macro, which
# takes up to 41% of the technology's antenna ratio of 200 before any wire of the block's own
# joins it, and check_antennas reads the pin as if that metal were not there. Each SRAM input on
# a net therefore gets an sg13g2_antennanp of its own, in the first row past the halo in front of
# its pin, so that the short wire from the pin joins a diode below the layers that the route
# climbs to. One diode belongs to one pin, by name, and follows that pin to whatever net a later
# repair gives it; a stage that changes an SRAM input's net calls sram_input_diodes again.
#
# sram_input_diodes creates the missing diodes, moves each to its pin's net, and returns
# {created reconnected kept}. A new diode is only given a location: the caller legalizes.
# sram_diode_misses returns the SRAM inputs whose own diode is missing or on another net.

set sram_diode_master sg13g2_antennanp
set sram_diode_prefix sram_diode

proc sram_diode_name {macro mterm} {
  global sram_diode_prefix
  return ${sram_diode_prefix}_[regsub -all {[^A-Za-z0-9]} "[$macro getName]_[$mterm getName]" _]
}

# Every input of every SRAM that has a net, clock inputs among them.
proc sram_diode_pins {block} {
  set pins {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {[$mterm getSigType] in {POWER GROUND}} continue
      lappend pins $iterm
    }
  }
  return $pins
}

proc sram_input_diodes {block} {
  global macro_halo_um sram_diode_master
  set master [[ord::get_db] findMaster $sram_diode_master]
  if {$master eq "NULL"} { error "no master $sram_diode_master" }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($macro_halo_um * $dbu)}]
  set created 0
  set reconnected 0
  set kept 0
  foreach iterm [sram_diode_pins $block] {
    set macro [$iterm getInst]
    set net [$iterm getNet]
    set name [sram_diode_name $macro [$iterm getMTerm]]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      # The first row past the halo in front of the pin: R0 faces the pins south, MX north.
      set box [$macro getBBox]
      if {[$macro getOrient] eq "MX"} {
        set rows [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
      } else {
        set rows [expr {int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) - 1}]
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
      $diode setLocation $x [expr {[$core yMin] + $rows * $row_height}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr created
      continue
    }
    set diode_pin [$diode findITerm A]
    if {[$diode_pin getNet] eq $net} {
      incr kept
      continue
    }
    if {[$diode_pin getNet] ne "NULL"} { $diode_pin disconnect }
    $diode_pin connect $net
    incr reconnected
  }
  puts "SRAM input diodes: $created created, $reconnected moved to their pin's net, $kept kept"
  return [list $created $reconnected $kept]
}

proc sram_diode_misses {block} {
  set misses {}
  foreach iterm [sram_diode_pins $block] {
    set diode [$block findInst [sram_diode_name [$iterm getInst] [$iterm getMTerm]]]
    if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne [$iterm getNet]} {
      lappend misses "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $misses
}
