# ===========================================================================
# verdict.awk : setup and hold verdict of the flat figures
# ===========================================================================

BEGIN {
  expected = split(sessions, names, " ")
  for (i = 1; i <= expected; i++) {
    wanted[names[i]] = 1
  }
  number = "^-?[0-9]+\\.[0-9]+$"
  count = "^[0-9]+$"
  failed = 0
}

# Header
FNR <= 2 { next }

{
  session = $1 "_" $2
  if (NF != 12) {
    printf "%-6s %-6s FAIL  row of %d fields, 12 expected\n", $1, $2, NF
    failed++
    next
  }
  if (!(session in wanted) || (session in seen)) {
    printf "%-6s %-6s FAIL  row not expected or repeated\n", $1, $2
    failed++
    next
  }
  seen[session] = 1
  if ($3 !~ number || $6 !~ number || $5 !~ count || $8 !~ count) {
    printf "%-6s %-6s FAIL  no slack to judge (setup %s, hold %s)\n", $1, $2, $3, $6
    failed++
    next
  }
  miss = ($3 < 0 || $5 > 0 || $6 < 0 || $8 > 0)
  printf "%-6s %-6s %-4s  setup %s ns, %d failing; hold %s ns, %d failing\n", \
    $1, $2, miss ? "FAIL" : "pass", $3, $5, $6, $8
  failed += miss
}

END {
  for (i = 1; i <= expected; i++) {
    if (!(names[i] in seen)) {
      printf "%-13s FAIL  no row in the table\n", names[i]
      failed++
    }
  }
  if (expected == 0) {
    print "no sessions given"
    failed++
  }
  print (failed == 0 ? "FLAT-STA PASS" : "FLAT-STA FAIL")
  exit (failed == 0 ? 0 : 1)
}
