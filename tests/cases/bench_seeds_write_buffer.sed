# Keep every direct write in the write buffer as well
s/assign push = write_valid & (read_valid | occupied);/assign push = write_valid;/
