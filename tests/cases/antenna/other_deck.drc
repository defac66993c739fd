# Written by hand for the antenna-strict check's bad case: a deck that is not
# the kit's antenna deck, so that none of the strict copy's edits applies.
source($input, $topcell)
report("antenna", $report)
