# Abstract with one pin moved
# Every rectangle of the pin named by -v pin is moved up by -v dy um,
# which leaves the GDS and the abstract at odds.
$1 == "PIN" { inside = ($2 == pin) }
$1 == "END" && $2 == pin { inside = 0 }
inside && $1 == "RECT" {
  printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + dy, $4, $5 + dy
  next
}
{ print }
