# Estimate's endpoint list without its end line, as a session stopped while writing it leaves it
# expect: estimate.endpoints.tsv does not end in its end line
list=$1/estimate.endpoints.tsv
tail -n 1 "$list" | grep -q '^end' || exit 1
head -n -1 "$list" > "$list.new"
rm "$list"
mv "$list.new" "$list"
