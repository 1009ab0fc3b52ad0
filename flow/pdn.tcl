source rules/reserved_tracks.tcl

set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(LAYOUT_IN)
set layout_dir [file dirname $::env(LAYOUT_OUT)]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# reserved metal5 tracks
set reserved {}
foreach y [reserved_m5_tracks] {
  lappend reserved [expr {round($y * $dbu)}]
}
set reserved_first [lindex $reserved 0]
set reserved_last [lindex $reserved end]
set reserved_period [expr {[lindex $reserved 1] - $reserved_first}]
set reserved_clearance [expr {round($::reserved_m5_clearance * $dbu)}]
for {set k 1} {$k < [llength $reserved]} {incr k} {
  if {[lindex $reserved $k] - [lindex $reserved [expr {$k - 1}]] != $reserved_period} {
    error "reserved metal5 tracks are not evenly spaced near [expr {[lindex $reserved $k] / double($dbu)}] um"
  }
}

proc reserved_hits {ylo yhi} {
  global reserved_first reserved_last reserved_period reserved_clearance
  set first [expr {int(ceil(double($ylo - $reserved_clearance - $reserved_first) / $reserved_period))}]
  set hits 0
  for {set k [expr {max($first, 0)}]} {1} {incr k} {
    set centre [expr {$reserved_first + $k * $reserved_period}]
    if {$centre > $reserved_last || $centre - $reserved_clearance >= $yhi} break
    if {$centre + $reserved_clearance > $ylo} { incr hits }
  }
  return $hits
}

proc metal5_extent {box} {
  global metal5
  if {![$box isVia]} {
    if {[$box getTechLayer] ne $metal5} { return {} }
    return [list [$box yMin] [$box yMax]]
  }
  set extent {}
  foreach shape [$box getViaBoxes] {
    if {[$shape getTechLayer] ne $metal5} continue
    if {$extent eq ""} {
      set extent [list [$shape yMin] [$shape yMax]]
    } else {
      set extent [list [expr {min([lindex $extent 0], [$shape yMin])}] [expr {max([lindex $extent 1], [$shape yMax])}]]
    }
  }
  return $extent
}

proc reserved_violations {} {
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set extent [metal5_extent $box]
        if {$extent ne "" && [reserved_hits {*}$extent] > 0} { incr count }
      }
    }
  }
  return $count
}

# topmetal1 straps, fed from the chip's topmetal2 straps
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 18.9
set width [expr {round($strap_width * $dbu)}]
set pitch [expr {round($strap_pitch * $dbu)}]
# the grid builder drops, without a message, a strap whose gap to its neighbour is not wider than the layer pitch
set clearance [expr {$width + [$top_metal1 getPitch] + 10}]
set straps {}
for {set x [expr {[$core xMin] + round($strap_offset * $dbu)}]} {$x + $width / 2 <= [$core xMax]} {incr x $pitch} {
  lappend straps VDD $x
  if {$x + $pitch / 2 + $width / 2 <= [$core xMax]} {
    lappend straps VSS [expr {$x + $pitch / 2}]
  }
}

# rows that no strap of a net crosses, such as those in the channels between srams, get a strap of their own
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set extra_straps {}
foreach span [lsort -unique $spans] {
  lassign $span span_lo span_hi
  foreach name {VDD VSS} {
    set covered 0
    foreach {net x} $straps {
      if {$net eq $name && $x - $width / 2 >= $span_lo && $x + $width / 2 <= $span_hi} { set covered 1 }
    }
    if {$covered} continue
    set centre [expr {($span_lo + $span_hi) / 2 / 10 * 10}]
    set candidates [list $centre]
    foreach {net x} $straps {
      lappend candidates [expr {$x + $clearance}] [expr {$x - $clearance}]
    }
    set best {}
    foreach candidate $candidates {
      set candidate [expr {$candidate / 10 * 10}]
      if {$candidate - $width / 2 < $span_lo || $candidate + $width / 2 > $span_hi} continue
      set free 1
      foreach {net x} $straps {
        if {abs($x - $candidate) < $clearance} { set free 0 }
      }
      if {$free && ($best eq "" || abs($candidate - $centre) < abs($best - $centre))} { set best $candidate }
    }
    if {$best eq ""} {
      error "no room for a $name strap over the rows from [expr {$span_lo / double($dbu)}] to [expr {$span_hi / double($dbu)}]"
    }
    lappend straps $name $best
    lappend extra_straps $name $best
    puts [format "%s strap added at %.2f um for the rows from %.2f to %.2f um" $name [expr {$best / double($dbu)}] \
      [expr {$span_lo / double($dbu)}] [expr {$span_hi / double($dbu)}]]
  }
}

define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -starts_with POWER -extend_to_boundary
foreach {net x} $extra_straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {($x - [$core xMin]) / double($dbu)}] -number_of_straps 1 -nets $net -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grids
# every fourth supply pin line of each net gets a metal5 strap, centred in the free band that lies inside the pin
set sram_strap_width 0.62
set sram_strap_every 4
set half [expr {round($sram_strap_width * $dbu) / 2}]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [$inst getTransform]
  array unset lines
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set name [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $metal4} continue
        set box [$geometry getBox]
        $transform apply $box
        if {[$box dx] <= [$box dy]} {
          error "[$inst getName] has supply pins that run north-south, so metal5 straps cannot follow them"
        }
        lappend lines($name) [list [$box yMin] [$box yMax]]
      }
    }
  }
  set bbox [$inst getBBox]
  set area_lo [$bbox yMin]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} { set area_lo [expr {$area_lo - [$halo yMin]}] }
  set grid sram_[expr {[llength $srams] / 2 + 1}]
  regsub -all {[][\\.*+?^$(){}|]} [$inst getName] {\\&} pattern
  define_pdn_grid -macro -name $grid -instances [list ^$pattern\$] -grid_over_boundary
  set centres {}
  foreach name [lsort [array names lines]] {
    set index 0
    foreach line [lsort -unique -integer -index 0 $lines($name)] {
      if {$index % $sram_strap_every == 0} {
        lassign $line ylo yhi
        set centre {}
        set k [expr {int(ceil(double($ylo + $half - $reserved_first - $reserved_period / 2) / $reserved_period))}]
        for {} {$reserved_first + $k * $reserved_period + $reserved_period / 2 + $half <= $yhi} {incr k} {
          set middle [expr {$reserved_first + $k * $reserved_period + $reserved_period / 2}]
          if {[reserved_hits [expr {$middle - $half}] [expr {$middle + $half}]] > 0} continue
          if {$centre eq "" || abs($middle - ($ylo + $yhi) / 2) < abs($centre - ($ylo + $yhi) / 2)} {
            set centre $middle
          }
        }
        if {$centre eq ""} {
          error "[$inst getName] $name pin from [expr {$ylo / double($dbu)}] um has no free metal5 band"
        }
        lappend centres $name $centre
        add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap_width -pitch $strap_pitch \
          -offset [expr {($centre - $area_lo) / double($dbu)}] -number_of_straps 1 -nets $name
      }
      incr index
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  lappend srams $inst $centres
}

# the reserved-track blockages are lifted while the grid is built, because the grid builder gives up on every
# rail stack that crosses metal5 near them. the stacks are moved clear below, and the blockages put back.
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5} continue
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

# straps are left untrimmed so that each sram strap runs over the whole length of its pin
pdngen -skip_trim

foreach rect $lifted {
  odb::dbObstruction_create $block $metal5 {*}$rect
}
puts "reserved-track blockages lifted and restored: [llength $lifted]"

# topmetal1 straps as planned
foreach name {VDD VSS} {
  set planned {}
  foreach {net x} $straps {
    if {$net eq $name} { lappend planned $x }
  }
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1} { lappend found [$box xCenter] }
    }
  }
  if {[lsort -integer $found] ne [lsort -integer $planned]} {
    error "$name topmetal1 straps differ from the plan: [llength $found] drawn, [llength $planned] planned"
  }
}

# nothing of the grid below metal5 may reach into an sram
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {[[$via getBottomLayer] getRoutingLevel] >= [$metal4 getRoutingLevel]} continue
          set shape [$via getName]
        } elseif {[[$box getTechLayer] getRoutingLevel] > [$metal4 getRoutingLevel]} {
          continue
        } else {
          set shape [[$box getTechLayer] getName]
        }
        if {[$box xMin] < [$bbox xMax] && [$bbox xMin] < [$box xMax] && [$box yMin] < [$bbox yMax] && [$bbox yMin] < [$box yMax]} {
          error "$name grid ($shape) reaches into [$inst getName]: rows under an sram must be cut"
        }
      }
    }
  }
}

# sram straps as planned
set tracks [[$block findTrackGrid $metal5] getGridY]
foreach {inst centres} $srams {
  set bbox [$inst getBBox]
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
        if {[$box xCenter] < [$bbox xMin] || [$box xCenter] > [$bbox xMax]} continue
        if {[$box yMin] < [$bbox yMin] || [$box yMax] > [$bbox yMax]} continue
        lappend found $name [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[lsort $found] ne [lsort $centres]} {
    error "[$inst getName] got metal5 straps at other places than planned"
  }
  set reach [expr {$half + [$metal5 getSpacing] + [$metal5 getWidth] / 2}]
  set total 0
  set reserved 0
  set taken 0
  foreach track $tracks {
    if {$track < [$bbox yMin] || $track > [$bbox yMax]} continue
    incr total
    if {$track >= $reserved_first && ($track - $reserved_first) % $reserved_period == 0} {
      incr reserved
      continue
    }
    foreach {name centre} $centres {
      if {abs($track - $centre) < $reach} {
        incr taken
        break
      }
    }
  }
  puts [format "sram %s: %d metal5 straps, %d of %d tracks under them (%.1f%%), %d reserved" \
    [$inst getName] [expr {[llength $centres] / 2}] $taken $total [expr {100.0 * $taken / $total}] $reserved]
}

# rail stacks that would land on a reserved track's clearance
# the metal4 of each such stack is drawn out to the middle of the nearest free band, and its via4, topvia1 and
# metal5 landing move there
puts "metal5 shapes within the reserved clearance before jogs: [reserved_violations]"
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
array unset phases
set jogs 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set strap_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1} { lappend strap_boxes $box }
    }
  }
  foreach swire [$net getSWires] {
    array unset stack
    set rails {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set key [join [$box getViaXY]]
        lappend stack($key) $box [[$via getBottomLayer] getName]
        if {[[$via getBottomLayer] getName] eq "Metal1"} { lappend rails $key }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend stack([$box xCenter]\ [$box yCenter]) $box Metal5
      }
    }
    foreach key $rails {
      lassign $key x y
      set moving {}
      set top {}
      set lo {}
      set hi {}
      foreach {box layer} $stack($key) {
        if {$layer ni {Metal4 Metal5}} continue
        lappend moving $box
        if {$layer eq "Metal5" && [$box isVia]} { set top $box }
        set extent [metal5_extent $box]
        if {$extent eq ""} continue
        if {$lo eq "" || [lindex $extent 0] < $lo} { set lo [lindex $extent 0] }
        if {$hi eq "" || [lindex $extent 1] > $hi} { set hi [lindex $extent 1] }
      }
      set phase [expr {($y - $reserved_first) % $reserved_period}]
      if {[reserved_hits $lo $hi] == 0} {
        lappend phases($phase) 0
        continue
      }
      set strap {}
      foreach box $strap_boxes {
        if {[$box xMin] <= $x && $x <= [$box xMax]} { set strap $box }
      }
      if {$strap eq ""} {
        error "$name rail stack at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um has no topmetal1 strap above it"
      }
      set k [expr {($y - $reserved_first - $reserved_period / 2) / $reserved_period}]
      set candidates {}
      foreach step {-1 0 1 2} {
        set middle [expr {$reserved_first + ($k + $step) * $reserved_period + $reserved_period / 2}]
        lappend candidates [list [expr {abs($middle - $y)}] [expr {$middle - $y}]]
      }
      set shift {}
      foreach candidate [lsort -integer -index 0 $candidates] {
        set dy [lindex $candidate 1]
        if {[reserved_hits [expr {$lo + $dy}] [expr {$hi + $dy}]] > 0} continue
        if {[$top yMin] + $dy < [$strap yMin] || [$top yMax] + $dy > [$strap yMax]} continue
        set clash 0
        foreach bbox $blocks {
          if {[$bbox xMin] < [$top xMax] && [$top xMin] < [$bbox xMax] &&
              [$bbox yMin] < $hi + $dy && $lo + $dy < [$bbox yMax]} { set clash 1 }
        }
        if {!$clash} {
          set shift $dy
          break
        }
      }
      if {$shift eq ""} {
        error "$name rail at [expr {$y / double($dbu)}] um under the strap at [expr {$x / double($dbu)}] um has no free band to land in"
      }
      lappend phases($phase) $shift

      set m4_lo {}
      foreach {box layer} $stack($key) {
        if {$layer eq "Metal3"} {
          foreach shape [$box getViaBoxes] {
            if {[$shape getTechLayer] eq $metal4} {
              set m4_lo [$shape xMin]
              set m4_hi [$shape xMax]
              set m4_ylo [$shape yMin]
              set m4_yhi [$shape yMax]
            }
          }
        }
      }
      foreach box $moving {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {[[$via getBottomLayer] getName] eq "Metal4"} {
            foreach shape [$box getViaBoxes] {
              if {[$shape getTechLayer] eq $metal4} {
                set m4_lo [expr {min($m4_lo, [$shape xMin])}]
                set m4_hi [expr {max($m4_hi, [$shape xMax])}]
                set m4_ylo [expr {min($m4_ylo, [$shape yMin] + $shift)}]
                set m4_yhi [expr {max($m4_yhi, [$shape yMax] + $shift)}]
              }
            }
          }
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $type
        } else {
          set rect [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $metal5 {*}$rect $type
        }
      }
      odb::dbSBox_create $swire $metal4 $m4_lo $m4_ylo $m4_hi $m4_yhi STRIPE
      incr jogs
    }
  }
}
foreach phase [lsort -integer [array names phases]] {
  set shifts {}
  foreach shift [lsort -unique -integer $phases($phase)] {
    lappend shifts [format %+.2f [expr {$shift / double($dbu)}]]
  }
  puts [format "rails %.2f um past a reserved track: %d stacks, moved by %s um" \
    [expr {$phase / double($dbu)}] [llength $phases($phase)] [join $shifts {, }]]
}
puts "metal4 jogs: $jogs"
set violations [reserved_violations]
puts "metal5 shapes within the reserved clearance after jogs: $violations"
if {$violations > 0} {
  error "the grid leaves $violations metal5 shapes within [expr {$reserved_clearance / double($dbu)}] um of a reserved track"
}

# connectivity
# cells are legalized only in later stages, so the check covers the grid and the srams
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning -error_file [file join $layout_dir 3_pdn_$name.rpt]
}

# feed points for the ir check
# the chip's topmetal2 straps are taken as east-west, 2.2 um wide and 75.6 um apart, alternating vdd and vss,
# with the first (vdd) 37.8 um above the die's lower edge
set chip_strap_width [expr {round(2.2 * $dbu)}]
set chip_strap_pitch [expr {round(75.6 * $dbu)}]
set chip_strap_first [expr {[[$block getDieArea] yMin] + round(37.8 * $dbu)}]
set die_top [[$block getDieArea] yMax]
set file [open [file join $layout_dir pdn_sources.toml] w]
puts $file "# feed points of the grid, where the chip's TopMetal2 straps cross the block's TopMetal1 straps"
puts $file "# generated by flow/pdn.tcl; signoff/power_sources.toml is a copy, compared by make power-sources-check"
puts $file "\[power\]"
foreach name {VDD VSS} first [list $chip_strap_first [expr {$chip_strap_first + $chip_strap_pitch}]] {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      for {set y $first} {$y < $die_top} {incr y [expr {2 * $chip_strap_pitch}]} {
        if {$y - $chip_strap_width / 2 >= [$box yMin] && $y + $chip_strap_width / 2 <= [$box yMax]} {
          lappend points [list [$box xCenter] $y]
        }
      }
    }
  }
  set entries {}
  foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
    lassign $point x y
    lappend entries [format {  ["TopMetal1", %.3f, %.3f],} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $file "sources.$name = \["
  puts $file [join $entries \n]
  puts $file "\]"
  puts "$name feed points: [llength $points]"
}
close $file

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
