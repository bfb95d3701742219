# Swap every RVT cell for its SLVT twin, which puts the SLVT share far over the limit
s/\(_ASAP7_75t_\)R /\1SL /
