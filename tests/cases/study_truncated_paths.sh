# Extraction's path report cut off after the arrival time of its last path
# expect: path ends before its slack
report=$1/extract.paths.rpt
last=$(grep -n 'data arrival time$' "$report" | tail -n 1 | cut -d: -f1)
[ -n "$last" ] || exit 1
head -n "$last" "$report" > "$report.new"
rm "$report"
mv "$report.new" "$report"
