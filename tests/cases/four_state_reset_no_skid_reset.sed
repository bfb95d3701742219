# Drop the reset of the skid buffer count, which leaves entry_ready unknown after reset
/^      skid_count <= 2'd0;$/d
