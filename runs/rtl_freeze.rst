==========
RTL freeze
==========

The RTL is frozen at commit b130ee0, whose last change made the engine's forwarding window packed arrays so that the
sign-off tool's RTL reading names the window registers as synthesis does. From this commit on, an RTL change needs a
reason from a report, a review or a failing test, and CI measures coverage on every landing.

Utilization counts cells and SRAMs over each level's own placeable area, without the plain channels, on the placed
design (after synthesis, scan, placement and repair, before the clock tree). The figures come from the floorplan
check (``make -f flow/flow.mk flow-engine-check flow-top-check``) on engine route 5 and top run 14.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Utilization
     - Cells (um2)
     - SRAMs (um2)
     - Placeable area (um2)
   * - cabac_engine
     - 53%
     - 51.9%
     - 204,721
     - 309,982
     - 991,671
   * - margam_cabac
     - 52%
     - 51.1%
     - 505,231
     - 464,786
     - 1,897,668

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
   * - engine
     - 1246.08 x 831.60 um
   * - top die, 3:2
     - 3067.68 x 2044.98 um (6.273 mm2), width to height 1.5001
   * - band along the north edge
     - 310.80 um high, 947,169 um2
   * - spine
     - 555.36 um wide, 950,499 um2
   * - widest plain channel
     - 29.82 um (limit 30 um)
   * - side channels of the (m,n) table, inside the spine
     - 69.60 um

The engine's floorplan sizes its 3:2 outline so that the estimated cell and SRAM area fills 52.5% of the core, half a
point under the target for the estimate's error. Placed, the engine fills 51.9%. The top's die
follows from the four engines, the plain channels, the spine and the band. The band's height is pinned at the 310.80
um that the first placed run measured, when the engine was 1244.16 x 827.82 um. The engine has since grown by 1.92
um in width and 3.78 um in height, which widened the spine by 7.68 um and left the top at 51.1%. A band about 307 um
high would bring it to 52%. That change moves every strap and pin of the top, so it waits for the next top run.
