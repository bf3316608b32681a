# No global-route length report
# expect: cannot read .*estimate.length.rpt
test -e "$1/estimate.length.rpt" || exit 1
rm "$1/estimate.length.rpt"
