# The last pin of the global-route slew report left out of the pin-to-net list
# expect: pin_nets.tsv lists [0-9]+ pins, the global-route report [0-9]+
test "$(wc -l < "$1/pin_nets.tsv")" -ge 3 || exit 1
sed '$d' "$1/pin_nets.tsv" > "$1/pin_nets.tsv.new"
rm "$1/pin_nets.tsv"
mv "$1/pin_nets.tsv.new" "$1/pin_nets.tsv"
