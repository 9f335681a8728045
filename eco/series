# Functional ECO series
bist_done_revision.patch
bist_done_revision.tcl
