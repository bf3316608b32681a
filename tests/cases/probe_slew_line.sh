# A line of the placement slew report that the reducer can't read
# expect: unparsed line in placement.slew.rpt
test -s "$1/placement.slew.rpt" || exit 1
cp --remove-destination "$(readlink -f "$1/placement.slew.rpt")" "$1/placement.slew.rpt"
echo "place1/A  208.0  slow  -1.0 (VIOLATED)" >> "$1/placement.slew.rpt"
