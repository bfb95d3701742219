# Crossed-quote compare cone

# Bound the cone beside the window compare
# It runs from the throttle's input word to its reject flop, and a third of the grade's 1,000 ps period keeps it
# well off the window loop's path.
set_max_delay 300 -from [all_inputs] -to [all_outputs]
set_load 2 [all_outputs]
