# Wide-wire rectangles for the nets with a non-default rule
#
# Reads a DEF written by write_def and prints a DEF of the nets that carry a
# non-default rule, each wire as written plus one rectangle for every path
# segment on a wide layer, at the full width of the rule. flow/eco_route.tcl
# reads it back before the detailed route of the ECO (see there for why).
#
# Variables: widths, a list "layer=width ..." in database units, for example
# "M6=160 M7=160".

BEGIN {
  n = split(widths, pairs, " ")
  for (i = 1; i <= n; i++) {
    split(pairs[i], pair, "=")
    half[pair[1]] = pair[2] / 2
  }
  count = 0
  segments = 0
}

# Rectangles of the path segments on a line of a wire
function rectangles(line,   tokens, k, t, layer, ntok, npts, xs, ys, es, px, py, i, x1, y1, x2, y2, e1, e2, h, out, lo, hi) {
  ntok = split(line, tokens, /[ \t]+/)
  layer = ""
  for (k = 1; k <= ntok; k++) {
    if (tokens[k] == "NEW" || tokens[k] == "ROUTED") {
      layer = tokens[k + 1]
      k += 2
      break
    }
  }
  if (layer == "" || !(layer in half) || tokens[k] == "TAPER" || tokens[k] == "TAPERRULE") {
    return ""
  }
  h = half[layer]
  npts = 0
  px = ""
  py = ""
  while (k <= ntok && tokens[k] == "(") {
    x = tokens[k + 1]
    y = tokens[k + 2]
    if (x == "*") x = px
    if (y == "*") y = py
    npts++
    xs[npts] = x + 0
    ys[npts] = y + 0
    if (tokens[k + 3] == ")") {
      es[npts] = h
      k += 4
    } else {
      es[npts] = tokens[k + 3] + 0
      k += 5
    }
    px = x
    py = y
  }
  out = ""
  for (i = 1; i < npts; i++) {
    x1 = xs[i]; y1 = ys[i]; e1 = es[i]
    x2 = xs[i + 1]; y2 = ys[i + 1]; e2 = es[i + 1]
    if (y1 == y2 && x1 != x2) {
      if (x1 < x2) { lo = x1 - e1 - x1; hi = x2 + e2 - x1 } else { lo = x2 - e2 - x1; hi = x1 + e1 - x1 }
      out = out sprintf("      NEW %s ( %d %d ) RECT ( %d %d %d %d )\n", layer, x1, y1, lo, -h, hi, h)
    } else if (x1 == x2 && y1 != y2) {
      if (y1 < y2) { lo = y1 - e1 - y1; hi = y2 + e2 - y1 } else { lo = y2 - e2 - y1; hi = y1 + e1 - y1 }
      out = out sprintf("      NEW %s ( %d %d ) RECT ( %d %d %d %d )\n", layer, x1, y1, -h, lo, h, hi)
    } else if (x1 != x2 || y1 != y2) {
      print "wide_wire_rects: diagonal segment in: " line > "/dev/stderr"
      failed = 1
      exit 1
    }
  }
  return out
}

/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) / { print; next }
/^NETS / { innets = 1; next }
/^END NETS/ { innets = 0; next }

innets && /^ *- / {
  buf = ""
  extra = ""
  keep = 0
  open = 1
}
innets && open {
  if ($0 ~ /NONDEFAULTRULE/) keep = 1
  line = $0
  closing = (line ~ /;[ \t]*$/)
  if (closing) sub(/;[ \t]*$/, "", line)
  buf = buf line "\n"
  extra = extra rectangles(line)
  if (closing) {
    open = 0
    if (keep) {
      entries[count++] = buf extra "      ;\n"
      segments += gsub(/\n/, "\n", extra)
    }
  }
  next
}

END {
  if (failed) {
    exit 1
  }
  if (count == 0) {
    print "wide_wire_rects: no net with a non-default rule" > "/dev/stderr"
    exit 1
  }
  printf "NETS %d ;\n", count
  for (i = 0; i < count; i++) printf "%s", entries[i]
  print "END NETS"
  print "END DESIGN"
  printf "wide_wire_rects: %d nets, %d wide segments\n", count, segments > "/dev/stderr"
}
