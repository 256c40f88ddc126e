Staging register file pins
==========================

The staging buffer is two ``fakeregfile_128x64`` macros on the west side of
the block (``u_staging.u_low`` turned MY, ``u_staging.u_high`` R0), whose M4
pins face each other across a 20 um channel. In the third sign-off run
(commit 6cbe7f6) every router marker, both DRC markers and both LVS shorts
lay on these pins. The cause was found, V4 was blocked over the pins in the
routing stage, and the layout was built to GDS again. The sign-off checks
routing, drc and lvs were then run on it (commit 5ddf9bb,
``--only routing,drc,lvs``). All three
checks found nothing.

.. code-block:: text

   routing  rules pass 0 violations
   routing  shorts pass 0 shorts
   routing  opens pass 0 of 107435 signal nets open
   drc      deck pass ran 258 rules; markers in .../drc/violations.txt
   drc      drc_violations 0, drc_stock_markers 85843
   lvs      shorts pass 0 shorts
   lvs      opens pass 0 of 107437 nets open

Markers of the third sign-off run
---------------------------------

.. code-block:: text

   FAIL rules/Metal_Spacing/M4   315 ... VDD and _2106_ at 29.402 101.316 um ...
   FAIL rules/Short/M4            78 ... VDD and _2171_ at 49.501 101.424 um ...
   FAIL rule/V4.S.1-2-3           2 of 'Min. spacing between V4 : 33nm' at (29.44, 111.88) in giu, (29.44, 115.33) in giu
   FAIL shorts                    2 shorts: VDD to _2171_ to _2176_ to _2181_, VSS to _2168_ to _2173_ to _2179_

.. list-table:: Router markers of the third run by rule
   :header-rows: 1

   * - Rule
     - Layer
     - ``u_low``
     - ``u_high``
   * - Metal spacing
     - M4
     - 131
     - 184
   * - End-of-line spacing
     - M4
     - 105
     - 0
   * - End-of-line keep-out
     - M4
     - 51
     - 51
   * - Short
     - M4
     - 0
     - 78
   * - Corner spacing
     - M4
     - 53
     - 0
   * - Cut spacing
     - V4
     - 3
     - 0

The 656 markers lie on 262 pins, 131 of each macro, and on nothing else. Both
DRC markers are V4 cuts at ``u_low``'s pins, and both LVS shorts join the
supplies to nets at ``u_high``'s pins.

Cause
-----

The abstract draws its 210 signal pins as 0.024 um squares on the macro edge,
0.144 um apart, and its VDD and VSS stripes 0.096 um tall, every 0.384 um,
from x = 0.048 um. Its M4 obstruction starts at x = 0.1 um, so the band
between the pins and the obstruction is open. M4 asks 0.072 um of space next
to metal wider than 0.025 um. A pin's edge stands 0.024 um from the stripe
ends, and a pin 0.048 um above or below a stripe is still only
sqrt(0.024^2 + 0.048^2) = 0.054 um from its corner. The pins fall into these
groups by their distance from the nearest stripe, the same in both macros:

.. list-table:: Pins of one macro by distance from the nearest stripe
   :header-rows: 1

   * - Distance (um)
     - Pins
     - Pins with markers in the third run
   * - 0 (beside a stripe or touching it)
     - 78
     - 78
   * - 0.024
     - 27
     - 27
   * - 0.048
     - 26
     - 26
   * - 0.072
     - 27
     - 0
   * - 0.096 and more
     - 52
     - 0

The marked pins are exactly the 131 within 0.072 um of a stripe. What broke the
rule, though, was the metal that the router added past the pin. It entered 275
of the 420 pins by a via from M5. The via's M4 pad is 0.046 um long against the
pin's 0.024 um, so it reaches past the pin's inner edge, by 0.011 um at
``u_high``, whose pins lie on M5 tracks, and by 0.003 um at ``u_low``, whose
vias sit 8 nm off the pin centres. M4's minimum area (0.002 um2, or 0.083 um of
a 0.024 um wire) then needs a patch. At ``u_high`` the router drew it toward
the macro, so 105 patches reach 0.049 um past the pin edge and 78 of them touch
a stripe. At ``u_low`` the patches point into the channel, and three of the
vias left V4 cut-spacing markers, two of them also found by the DRC deck.

A wire that comes in on M4 from the channel and ends on the pin adds no edge
nearer to a stripe than the pin's own, which the abstract itself puts
0.024 um from the stripe. The router's checker reports no marker for such a
wire, at any of the 131 pins. So no pin is out of reach with this abstract,
as long as it is entered on M4.

Attempts
--------

Each attempt was judged by a detailed route of the whole block from the same
global route (this flow, commit 251c661), then the router's checker over the
staging pair (x 18 to 60 um, y 98 to 137 um). That box check gave 664 markers
for the unchanged layout, where the sign-off check gave 656.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers in the box
     - Of them at the staging pins
     - Shorts
   * - Unchanged
     - 664
     - 663
     - 78
   * - M4 blockage one wire wide (0.024 um) over the stripe ends, which asks
       only the minimum spacing of a wire that ends on a pin
     - 1,077
     - 1,075
     - 184 (105 of them to the blockage)
   * - V4 blocked over the pins and the open band (x 0 to 0.1 um of the macro)
     - 1
     - 0
     - 0
   * - Both blockages
     - 1
     - 0
     - 0

The router kept its via entries and patches over the M4 blockage, so that
attempt only added markers. A wider M4 blockage over the whole band asks
0.072 um of every wire, since the kit's LEF sets ``USEMINSPACING OBS OFF``,
which is why closing the band in the first routing gave 1,823 markers (the
record of the first routing lists that and its other three tries under
Detailed routing). With V4 blocked the router enters every pin on M4, and the M4 blockage adds
nothing, so it was not kept. The one marker left in the box is a corner
spacing between two signal wires in the channel, which the sign-off check did
not report.

Turning or mirroring the macros was not tried, because the stripes turn with
the pins and the distances above stay the same. The pins already lie on M4
tracks (every third one), and the 2 um halo keeps cells off the pin edge.

Fix
---

``flow/staging_access.tcl``, sourced from the global-route hook, finds each
``fakeregfile_128x64`` instance, reads the pin edge and the start of the M4
obstruction from its master, and lays a V4 blockage over that band in the
macro's own orientation (x 29.34 to 29.44 um for ``u_low``, 49.44 to 49.54 um
for ``u_high``, over the full 33.6 um height). The blockage lives in the
routing databases only, and the final DEF carries none. Global routing is
unchanged (1,497 tracks of overflow on 1,240 edges before its own repair, as
at commit 251c661).

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Third sign-off run (6cbe7f6)
     - This run (5ddf9bb)
   * - Sign-off router markers
     - 656
     - 0
   * - Shorts in the sign-off routing trace
     - 78
     - 0
   * - Opens in the sign-off routing trace
     - 0 of 107,435 nets
     - 0
   * - DRC markers in judged rules
     - 2 (V4.S.1-2-3)
     - 0
   * - LVS shorts
     - 2
     - 0
   * - Staging pins entered by a via from M5
     - 275 of 420
     - 0
   * - The router's own count after detailed routing
     - 956
     - 300
   * - Detailed routing time, 4 threads
     - 63 s
     - 26 s

The router's count and time in the first column come from a rebuild of commit
251c661 in a build folder of its own, whose count equals that of the third run's
layout.

``make check-route`` passed on the new layout (447 clock trunks, 0 wires off
M5 and M6, 1,380 reserved M7 tracks clear, 21,498 padded cells).

Precoder pins
-------------

The router still counts 300 markers at the 150 ``pc_*`` pins, because it takes the area outside the L as an obstruction
and each pin ends on the notch edge. The sign-off routing check of this run
reports none there, and its check that every pin and wire lies inside the die
passed. The pins stay on the notch's inner edges where ``flow/pins.tcl`` puts
them, and ``doc/precoder_pins.csv`` is unchanged.

Not checked
-----------

Only routing, drc and lvs were run. Timing, parasitics, power and IR drop were
not run on this layout, although its wires differ from the third run's at the
staging pins alone. The drc check ran the deck on 173 of the die's 864
windows of 10 um, as in the third run, so a marker in the others cannot be
excluded.
