# Endpoint report with more hold on a group of ports

index($1, "u_slice/" prefix) == 1 {
  printf "%s %s %10.3f %10.3f %10.3f (MET)\n", $1, $2, $3, $4 + shift, $5 + shift
  next
}
{ print }
