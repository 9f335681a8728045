# Functional ECO series
bist_done_revision.patch
bench_bist_done.patch
bist_done_revision.tcl
