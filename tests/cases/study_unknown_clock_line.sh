# A launch clock line that the reducer does not know, in the first path of the estimate
# expect: unexpected line in the launch clock
report=$1/estimate.paths.rpt
grep -q 'clock source latency$' "$report" || exit 1
sed '0,/clock source latency$/s//clock source insertion/' "$report" > "$report.new"
rm "$report"
mv "$report.new" "$report"
