#!/bin/sh
# ===========================================================================
# path_excerpt.sh : the worst path of a sign-off timing report, as an excerpt
# ===========================================================================
# Prints the first path (from its first Startpoint line to the line before
# the second) of each report given, under a heading that names the report.
# Fails on a report that is missing or holds no path.
#
#   path_excerpt.sh OUT_FOLDER MODE/CORNER/setup.rpt ...
# ===========================================================================
set -e
out=$1
shift
for report in "$@"; do
  file=$out/timing/$report
  test -f "$file" || { echo "$file not found" >&2; exit 1; }
  grep -q "^Startpoint" "$file" || { echo "$file holds no path" >&2; exit 1; }
  echo "$report"
  echo "$report" | sed 's/./-/g'
  echo
  echo "::"
  echo
  awk '/^Startpoint/ { n++ } n == 1 { print "   " $0 }' "$file" | sed 's/ *$//'
  echo
done
