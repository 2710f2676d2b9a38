tile-p3: a 4.2:1 tile to shorten the links (failed)
===================================================

At 5:1 the six-pitch link is about 1.58 mm, over the 635 ps that the tile
budgets leave it. A 4.2:1 tile (235.8 x 56.2 um at the same 52%) brings the
tile pitch to about 241 um and the span to about 1.45 mm. Global placement of
that floorplan stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The settings were returned to 5:1 for this landing. The aspect ratio, or a
different split of the link budget, stays open, and a lower placement density
for the taller tile is the next attempt.
