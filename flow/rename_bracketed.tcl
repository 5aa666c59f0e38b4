# Rename top-level cells and nets with a bracket inside their name
# The scan stitch names its port buffers after the port, as scan_in[7]_buffer.
# A SPEF names such a cell scan_in\[7\]_buffer, which no reader maps back to
# the cell, so its nets got no parasitics in the flow or in sign-off (run
# route-2, parasitics and power). The cells and nets take underscores instead.
# The clock tree step renames them, so that global route, repair and the
# final extraction see them, and the ECO stage again, for a database routed
# before that.
proc rename_bracketed {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] < 0 && [regexp {\[[0-9]+\].} $name]} {
      $inst rename [regsub -all {\[([0-9]+)\]} $name {_\1}]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string first / $name] < 0 && [regexp {\[[0-9]+\].} $name]} {
      $net rename [regsub -all {\[([0-9]+)\]} $name {_\1}]
      incr renamed
    }
  }
  puts "rename: $renamed cells and nets renamed"
}
