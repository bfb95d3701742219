# Give one tied spare flop of the notice island a functional register's name
s/\bspare_notice_flop_1\b/notice_tied_held/g
