# Close the Metal2 channel of the small abstract, as a wider obstruction would
s/^     RECT  70 1 99 79 ;$/     RECT  60 1 99 79 ;/
