# Pulls the second register copy of each sequencer over the first.
set spine_width -300.0
