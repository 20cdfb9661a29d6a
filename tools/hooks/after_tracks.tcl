# Track alignment

# Align the routing tracks with the rows
align_tracks
