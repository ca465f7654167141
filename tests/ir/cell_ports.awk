/^module / {
  split("", port)
}

# PORTS
$1 ~ /^(input|output|inout)$/ {
  name = $2
  sub(/;$/, "", name)
  port[name] = 1
}

# OWN WIRES
# Left out of the dump, where they would make up more than half of its lines.
$1 ~ /^(wire|reg)$/ {
  name = $2
  sub(/;$/, "", name)
  if (!(name in port)) {
    print "  /*verilator tracing_off*/"
    print
    print "  /*verilator tracing_on*/"
    next
  }
}

{
  print
}
