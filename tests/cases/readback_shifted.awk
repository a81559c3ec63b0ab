# Endpoint report with the slack of a group of ports moved

# Every endpoint whose name matches -v pattern gets -v shift ps more
# slack, or less where the shift is negative, on its actual delay too.
$1 ~ pattern && NF == 6 {
  slack = $5 + shift
  printf "%s %s %10.3f %10.3f %10.3f (%s)\n", $1, $2, $3, $4 + shift, slack, slack < 0 ? "VIOLATED" : "MET"
  next
}
{ print }
