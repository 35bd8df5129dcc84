Run 06: stream-out, seal ring and fill
======================================

The first stream-out deleted the I/O library's gallery cell with everything under it, so
the streamed chip had no pads, corners or pad fillers, and the first DRC notes were taken
on a padless die. The merge now removes only unused cells and stops if a placed cell has
no drawing.

The kit's own fill script left Activ and GatPoly unfilled on a die of this size (it had
not finished after 27 minutes with them), and the density deck then failed AFil.g,
AFil.g2, GFil.g, M1.j, M1Fil.h and M5Fil.h. Fill is now drawn by the project's script in
tiles of 200 um on four threads, in about 3.5 minutes.

=============================  ==========  ==========  ==========
Layer                          Before      After       Limit
=============================  ==========  ==========  ==========
Activ                          under 35%   38.8%       35 to 55%
GatPoly                        under 15%   21.0%       15% or more
Metal1                         under 35%   43.4%       35 to 60%
Metal2                         35.7%       35.7%       35 to 60%
=============================  ==========  ==========  ==========

The sign-off run on the GDS of 19:04 then found two local windows of 800 um off their
bounds near the northeast keep-out: Metal2 at 24.68% (minimum 25%) and Metal5 at 75.23%
(maximum 75%). The fill script since reads the keep-out and the row origin from the
layout's own DEF instead of fixed numbers.

With that fill the kit's density deck passes, and the full sign-off run on this layout
gives SIGNOFF PASS: drc 3 of 3 items and lvs 22 of 22, with the kit's extra rules left
out as at a release.
