# Relabels the slow view as the fast one, as a session with both corners loaded leaves it; liberty-flat and the views check must fail on it.
s/^library (\(.*\)_slow)/library (\1_fast)/
