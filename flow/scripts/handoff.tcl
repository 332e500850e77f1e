# Hand-off views of the final database for one corner (env CORNER): SPEF and Liberty, plus LEF and netlists once.
source flow/scripts/common.tcl
set corner $::env(CORNER)
set views $::env(FLOW_DIR)/handoff
file mkdir $views
read_libraries $corner
read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]

# PARASITICS
# Extracted with the kit's rules and scaled per corner as sign-off reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/oliveira_dsp.spef
read_corner_spef $corner $views/oliveira_dsp.spef
file delete $views/oliveira_dsp.spef

# TIMING MODEL
# The model is written from the SDC without its driving cells, since write_timing_model would count the
# port driver into every arc. Port delays stay in, as the partition's budgets.
set input [open constraints/func.sdc]
set model_sdc $::env(FLOW_DIR)/func_model.sdc
set output [open $model_sdc w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_constraints $model_sdc
write_timing_model -library_name oliveira_dsp_$corner $views/oliveira_dsp_$corner.lib

if {$corner ne "slow"} {
  exit
}

# NETLISTS
# The plain netlist is for timing, the one with supplies and every physical cell for the top's LVS.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fill_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_cells $views/oliveira_dsp.v
write_verilog -include_pwr_gnd $views/oliveira_dsp_lvs.v

# ABSTRACT
# write_abstract_lef covers each used layer whole, pins included, so its obstructions are replaced. Metal1 to Metal5
# are covered except for a gap round each pin, as deep as the pin and one spacing wider, through which the top reaches
# it from outside. TopMetal1 is covered except for the supply straps, which are its pins, and one spacing round them.
set lef $views/oliveira_dsp.lef
write_abstract_lef -bloat_occupied_layers $lef
set input [open $lef]
set text [read $input]
close $input

# One RECT line of the obstruction section, from database units
proc lef_rect {rect dbu} {
  return "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
}

# Piece of an edge band between two positions along the edge
proc band_piece {band from to} {
  lassign $band x0 y0 x1 y1 axis
  return [expr {$axis eq "y" ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}]
}

set dbu [$block getDefUnits]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
set obstructions "  OBS\n"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [$layer getSpacing]
  set west 0
  set east $width
  set south 0
  set north $height
  set cuts [dict create west {} east {} south {} north {}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set along_y [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        set along_x [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        if {[$box xMin] == 0} {
          set west [expr {max($west, [$box xMax])}]
          dict lappend cuts west $along_y
        } elseif {[$box xMax] == $width} {
          set east [expr {min($east, [$box xMin])}]
          dict lappend cuts east $along_y
        } elseif {[$box yMin] == 0} {
          set south [expr {max($south, [$box yMax])}]
          dict lappend cuts south $along_x
        } elseif {[$box yMax] == $height} {
          set north [expr {min($north, [$box yMin])}]
          dict lappend cuts north $along_x
        } else {
          error "pin [$bterm getName] is not on the die edge"
        }
      }
    }
  }

  # The middle of the layer, then each edge band less its pin channels
  set rects [list [list $west $south $east $north]]
  set bands [dict create west [list 0 0 $west $height y] east [list $east 0 $width $height y] \
    south [list 0 0 $width $south x] north [list 0 $north $width $height x]]
  dict for {side band} $bands {
    lassign $band x0 y0 x1 y1 axis
    if {$x0 >= $x1 || $y0 >= $y1} continue
    set start [expr {$axis eq "y" ? $y0 : $x0}]
    foreach span [lsort -integer -index 0 [dict get $cuts $side]] {
      lassign $span low high
      if {$low > $start} {
        lappend rects [band_piece $band $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    set end [expr {$axis eq "y" ? $y1 : $x1}]
    if {$start < $end} {
      lappend rects [band_piece $band $start $end]
    }
  }

  append obstructions "    LAYER $layer_name ;\n"
  foreach rect $rects {
    append obstructions [lef_rect $rect $dbu]
  }
}

# TopMetal1 between the supply straps
# The die is cut into vertical slabs at the strap edges, and each slab is covered outside the straps that cross it.
set clearance [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list [expr {max(0, [$box xMin] - $clearance)}] [expr {max(0, [$box yMin] - $clearance)}] \
        [expr {min($width, [$box xMax] + $clearance)}] [expr {min($height, [$box yMax] + $clearance)}]]
    }
  }
}
if {[llength $straps] == 0} {
  error "no supply pin on TopMetal1"
}
set edges [list 0 $width]
foreach strap $straps {
  lappend edges [lindex $strap 0] [lindex $strap 2]
}
set edges [lsort -integer -unique $edges]
append obstructions "    LAYER TopMetal1 ;\n"
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} {
      lappend spans [list $y0 $y1]
    }
  }
  set bottom 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $bottom} {
      append obstructions [lef_rect [list $left $bottom $right $low] $dbu]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < $height} {
    append obstructions [lef_rect [list $left $bottom $right $height] $dbu]
  }
}
append obstructions "  END\n"

if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
  error "$lef has no obstruction section"
}
set output [open $lef w]
puts -nonewline $output $text
close $output
