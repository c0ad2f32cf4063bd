# Holds back most of every layer, so that global routing runs out of tracks.
set layer_adjustments {Metal2 0.85 Metal3 0.85 Metal4 0.85 Metal5 0.85}
