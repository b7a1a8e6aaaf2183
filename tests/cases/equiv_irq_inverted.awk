# the buffer that drives irq becomes an inverter
BEGIN {
  RS = ";"
  changed = 0
}

{
  if (NR > 1) {
    printf ";"
  }
  if (!changed && $0 ~ /\.Y\(irq\)/ && sub(/BUFx[0-9a-z]+_ASAP7_75t_/, "INVx2_ASAP7_75t_")) {
    changed = 1
  }
  printf "%s", $0
}

END {
  if (!changed) {
    print "no buffer drives irq" > "/dev/stderr"
    exit 1
  }
}
