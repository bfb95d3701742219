# Turn the first two-input AND of a netlist into an OR
0,/^ AND2x2_ASAP7_75t_L /s/^ AND2x2_ASAP7_75t_L /  OR2x2_ASAP7_75t_L /
