# Put an obstruction line that the compare can't parse into the small abstract
s/^     RECT  70 1 99 79 ;$/     RECT  70 1 99 ;/
