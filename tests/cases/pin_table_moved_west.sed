# Moves entry0_valid 1.08 um down in the late-change abstract; the pin table's outline rule must fail on it.
/PIN entry0_valid$/,/END entry0_valid/ s/RECT  *\([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) ;/RECT \1 164.136 \3 164.16 ;/
