# ============================================================================
# move_pin_north.awk : move one DEF pin to the north die edge
# ============================================================================

/^DIEAREA/ {
  die_top = $8
}

/^PINS/ {
  in_pins = 1
}

/^END PINS/ {
  in_pins = 0
}

in_pins && $1 == "-" {
  in_pin = ($2 == pin)
}

in_pins && in_pin && ($2 == "PLACED" || $2 == "FIXED") {
  sub(/\( *-?[0-9]+ +-?[0-9]+ *\) *[A-Z]+/, "( " $4 " " die_top " ) S")
}

{
  print
}
