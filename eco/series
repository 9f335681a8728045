# Functional ECO series
bist_done_revision.patch
