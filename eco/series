# Functional ECO series
