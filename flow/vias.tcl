# ============================================================================
# vias.tcl -- via definitions of a DEF, and via renaming
# ============================================================================

# Vias of a DEF file by name, each with its shapes on one line
proc def_vias {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nVIAS " $text]
  set end [string first "\nEND VIAS" $text]
  set vias [dict create]
  if {$start < 0} {
    return $vias
  }
  foreach entry [split [string range $text $start $end] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(.*)$} [string trim $entry] -> name body]} {
      dict set vias $name [regsub -all {\s+} $body " "]
    }
  }
  return $vias
}

# Supply vias moved onto a copy of a via under another name
proc rename_via {block via name} {
  set copy [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set moved 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $via} {
          lassign [$box getViaXY] x y
          odb::dbSBox_create $swire $copy $x $y [$box getWireShapeType]
          odb::dbSBox_destroy $box
          incr moved
        }
      }
    }
  }
  return $moved
}
