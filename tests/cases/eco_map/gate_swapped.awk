# the first two-input NAND of the register block becomes a NOR, on the same pins
BEGIN {
  RS = ";"
  changed = 0
}

{
  if (NR > 1) {
    printf ";"
  }
  if (!changed && $0 ~ /NAND2x1_ASAP7_75t_[A-Z]+ +\\u_regs\./ && sub(/NAND2x1_ASAP7_75t_/, "NOR2x1_ASAP7_75t_")) {
    changed = 1
  }
  printf "%s", $0
}

END {
  if (!changed) {
    print "no NAND2 in the register block" > "/dev/stderr"
    exit 1
  }
}
