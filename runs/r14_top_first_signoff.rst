Top routed on the earlier partition views, and a first look from sign-off
========================================================================

The top was taken from placement to GDS through its make targets on 4 threads, on views of the partitions of r08 and r09, and then given a sign-off run of the checks that need no bench (``--only placement,grid,structure,routing,electrical,parasitics,corners,slack,clocks,ir,power,levels,crossings,sdc,constrained,exceptions``). It was the first top to get through detailed routing, and it found the faults that the rebuild on the new partitions (r15) then carried fixes for.

Flow
----

=================================  ========  ===============  ===============  ================  ==========
stage                              cells     setup WNS at SS  hold WNS at FF   overflow / DRC    run time
=================================  ========  ===============  ===============  ================  ==========
placement                          6,094     +79.8 ps         +0.6 ps (ideal)  --                5 min
clock tree and repair              7,493     +5.9 ps          -0.6 ps          --                4 min
global route and repair            7,872     +0.04 ps         +1.7 ps          0 overflow        45 min
detailed route                     7,872     --               --               0 markers         42 min
final, each corner's SPEF          7,872     +14.2 ps         -15.2 ps         --                3 min
=================================  ========  ===============  ===============  ================  ==========

Detailed routing's markers fell 1,484, 233, 114, 2, 0 over five iterations. The post-CTS hook now balances the partitions' clock pins over several rounds against the register mean at both corners (u_slice3 had been 61 ps early at SS), the south strip has its own feed buffer, and the top's eleven chains are stitched by location (chains 93 to 100 on ``clk`` with 122 or 123 flip-flops, 101 to 103 on ``pclk`` with 79). Clock nets route from M4 up, because on M2 to M7 the router put three quarters of their length on M2 and M3.

Sign-off's findings
-------------------

::

    fail hold/func/FF: -0.014449 ns (at least 0), scan_in[19] to u_slice0/scan_in[19]; 20 of 3103 endpoints miss
    fail slew/func/SS: 6 pins over; worst place2818/Y 0.3359 ns (at most 0.32)
    fail drop/VDD: 8.103 % (at most 2), 56.7 mV at u_slice0 (130.14, 423.177)
    fail drop/VSS: 67.275 % (at most 2), 471 mV at wire5261 (236.898, 273.78)
    fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input"
    fail unlisted/func: 83 crossings with no [[crossing]] entry

Setup passed at +12.1 ps. The hold misses are the top's scan inputs into ``u_slice0``, whose clock pin came out 46 ps after the register mean once extracted, against +3 ps at global route; the top had no ECO stage then.

**VSS drop.** The drop per row showed four rows at 471, 373, 115 and 47 mV, each the row just below a partition. Along such a row the drop rose steadily from 15 mV at the west edge to its worst at the east end: the row's VSS rail lay on the edge of the partition grid's halo, where the M5 straps end, got no via, and drew its whole current along the rail from the west. Rows now stop 1.35 um from a partition while the grid's halo stays 1.08 um.

**VDD drop.** The drop grew from the west and east edges towards the middle of the die, and most of the current flowed through the M9 straps near x = 110 to 160 um. M8 and M9 are as resistive as the layers below in the sign-off extraction (0.4 ohm a square), and the slices draw 82 mW each, about 3 W/mm2 over the die. The mesh straps went from 1.6 um every 10.8 um (M8) and 12.5 um (M9) to 2 um, the widest that pdngen takes on these layers, every 5.6 and 6.25 um.

**Crossings and unread inputs.** The top's toml had no ``[[crossing]]`` entries yet. They now list the reset pins, each domain's synchronised reset into the other, the single-bit synchronisers and the two held-data transfers, each with its reason, and ``[[allow]]`` lists the APB address bits 1:0 and write data bits 31:11, which no register stores. Both checks pass on this layout with them.

**Slew.** The timing ECO now repairs slew as well, since the top's flow left six pins 5% over at SS.

Not run: the bench, gate simulation, mutants, coverage, equivalence, DRC and LVS.
