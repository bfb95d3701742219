# Moves entry0_valid from the west band into the north strip that the late change gives away; check_floorplan must fail on it.
/^    - entry0_valid + NET/,/;$/ s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 285012 )/
