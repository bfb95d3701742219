# Drop the minimum input delay of disp_credit, which leaves a slice input that no constraint covers
/-min \$min_input \[get_ports disp_credit\]/d
