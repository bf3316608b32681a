# Two slew pins of the global-route list in the other order
# expect: estimate.slews.tsv does not list the picked slew pins in their order
test "$(wc -l < "$1/estimate.slews.tsv")" -ge 3 || exit 1
{ sed -n 1p "$1/estimate.slews.tsv"; sed -n 3p "$1/estimate.slews.tsv"; sed -n 2p "$1/estimate.slews.tsv"; sed -n '4,$p' "$1/estimate.slews.tsv"; } > "$1/estimate.slews.tsv.new"
rm "$1/estimate.slews.tsv"
mv "$1/estimate.slews.tsv.new" "$1/estimate.slews.tsv"
