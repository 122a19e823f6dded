Power grid with M8 and M9 straps
================================

The plan asks for the cells' M1 and M2 rails, straps on M8 and M9 only, and via
stacks from the straps down to the rails and to the SRAMs' M4 power pins. On
ASAP7 M8 runs horizontally, parallel to the rails, and M9 vertically, so only
the M9 straps can cross the rails and drop stacks onto them.

First attempt
-------------

The first grid held the rails, 1.6 um M8 and M9 straps at a 12 um pitch, and a
stacked connection from M2 to M9, all in one core grid. These attempts ran
before the first full synthesis, on a development netlist with the block's
ports and ten SRAMs and a 233 by 117 um core. The grid builder
stopped on it, in the layout tool and in OpenROAD alike:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (87.9660, 1.8810) - (178.9020, 9.4590) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 49.9410) - (234.3600, 57.5190) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every reported channel was a band of rails between two M8 straps. The grid
builder expects rails to reach the lowest strap layer above them, and with M8
in the same grid it counts every rail outside an M8 strap as unconnected,
whatever the M9 stacks do. A narrower M8 strap at a 2.7 um pitch left the same
kind of channels. Moving the M8 straps into a second grid of their own built
the grid, but the 1.6 um M8 straps then shorted to 1,964 shapes of the other
net's stacks.

Fix
---

The rails, the M9 straps and the M2 to M9 stacks form one grid, and the M8
straps a second grid that connects only to M9. Each M8 strap is 0.144 um wide
and lies over a rail of its own net, so the stacks of the other net, which land
on rails 0.27 um away, pass it with room to spare. The M8 pitch of 12.42 um is
23 rail pairs, which keeps every strap on a rail of its net.

The stacks were first as wide as the 1.6 um M9 straps on M6 to M8, which took
1.6 um of every M7 track column under each strap (27% of the vertical M7
tracks). Holding the stacks to two cut columns and narrowing the M9 straps to
0.8 um at a 10.8 um pitch brings that to 15%. All stacked connections use a
cut pitch of 0.114 um, which is at or above what the kit's deck needs on V6 and
V8.

================================  ===========================  ==========================
Item                              First attempt                Now
================================  ===========================  ==========================
Grid builder                      PDN-0179, no grid            built, VDD and VSS connected
M8 straps                         1.6 um, 12 um pitch          0.144 um over rails, 12.42 um pitch
M9 straps                         1.6 um, 12 um pitch          0.8 um, 10.8 um pitch
M7 tracks under stacks            27%                          15%
================================  ===========================  ==========================

``check_power_grid`` reports ``All shapes on net VDD are connected`` and the
same for VSS, and the floorplan check finds supply wires on M1, M2, M8 and M9
only (via landing pads aside).

Not checked
-----------

The via spacing of the stacks is judged only by the DRC deck at sign-off, which
has not run on this grid. The static IR drop has not been analysed either, so
the strap widths and pitches are not yet shown to hold the drop within 3%.
