# Rename top-level cells and nets with a bracket inside their name
# The scan stitch names its port buffers after the port, as scan_in[7]_buffer.
# A SPEF names such a cell scan_in\[7\]_buffer, which no reader maps back to
# the cell, so its nets got no parasitics in the flow or in sign-off (run
# route-2, parasitics and power). The cells and nets take underscores instead.
# The clock tree step renames them, so that global route, repair and the
# final extraction see them, and the ECO stage again, for a database routed
# before that.
# A rename to a name that is taken is refused by the database without a
# message, and the cell keeps its bracketed name. The step stops then, since
# that cell would again go without parasitics.
proc rename_bracketed {block} {
  set renamed 0
  set refused {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0 || ![regexp {\[[0-9]+\].} $name]} {
      continue
    }
    set new_name [regsub -all {\[([0-9]+)\]} $name {_\1}]
    if {[$object rename $new_name]} {
      incr renamed
    } else {
      lappend refused "$name ($new_name is taken)"
    }
  }
  puts "rename: $renamed cells and nets renamed, [llength $refused] refused"
  foreach item $refused {
    puts "rename: refused $item"
  }
  if {[llength $refused] > 0} {
    error "rename: [llength $refused] cells and nets keep a bracketed name"
  }
}
