Top placement with the taller spine
===================================

Top run 2 (commit 3562334) placed within 46 ps of the clock, but its trial
global route overflowed by 3,922, almost all on the horizontal layers::

   M2    534643   167450   31.32%   3 / 0 /  583
   M4    521138   171888   32.98%   2 / 0 /  800
   M6    335486    85323   25.43%   4 / 0 / 2513
   M7    279600      373    0.13%   0 / 0 /    0

Of the 1,649 congested gcells in the report, 1,499 lay between x = 180 and
240 um, most of them in the spine (y = 70 to 105 um) beside its centre, where the merge
router's inverse table and the beat links of all eight tiles meet. Over the
tiles only M7 is free, so every horizontal wire of the spine must fit in the
band itself, and the band was sized for the spine's cells at 27% density
(30.24 um).

Run 3 (commit c547882, build/perm_top, tile views from the tile's tree stage)
sizes the band at 21% (TOP_SPINE_DENSITY) and lowers the placement density
target to 0.26 to match::

   Outline: tile 82.080 x 72.360 um, W = 2, spine 38.61 um (wiring 16.63, 2850 um2 of cells 38.44)
   Outline: die 363.312 x 191.430 um, 1.90:1, channels 8.208 um

.. list-table::
   :header-rows: 1

   * - Figure (placed, SS, func, ideal clocks)
     - Run 2
     - Run 3
   * - Spine height
     - 30.24 um
     - 38.61 um
   * - Die
     - 363.3 x 183.1 um (1.98:1)
     - 363.3 x 191.4 um (1.90:1)
   * - Trial global route overflow
     - 3,922
     - 0 (M2 27.4%, M4 27.6%, M6 20.9%)
   * - core_clk WNS / TNS
     - -45.8 / -131.0 ps
     - -0.16 / -0.16 ps, 1 endpoint

The bump map (flow/top/power_sources.toml) was rewritten for the taller die
by make top-bumps. The clock tree of this placement is recorded in
perm_top_cts_1.rst.
