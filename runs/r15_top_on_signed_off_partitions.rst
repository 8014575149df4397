Top on the signed-off partitions, whole sign-off run and flat timing
===================================================================

The top was rebuilt from synthesis on views of the partitions of r12 and r13 (one session a corner, from their final databases and extracted parasitics), with the fixes of r14: rows that stop short of the partition grid's halo, a denser M8 and M9 mesh, the crossings listed, and the timing ECO, which now repairs slew as well. It ran on 8 threads through ``make final-taimen ABSTRACT_SOURCE=6_final PARTITION_WORK=build/flow``, which takes the partitions' databases as they stand instead of rebuilding them. The whole sign-off run of the top and the checks across the levels followed.

Flow
----

Figures up to global routing are the flow's own estimates; the final row reads the extracted parasitics at each corner. Setup is at SS and hold at FF.

=============================  ========  ===============  ===============  ==================  ==========
stage                          cells     setup WNS        hold WNS         overflow / markers  run time
=============================  ========  ===============  ===============  ==================  ==========
placement                      6,010     +63.3 ps         +0.7 ps (ideal)  --                  about 5 min
clock tree and repair          --        --               --               --                  2 min
global route and repair        --        -0.1 ps          -16.4 ps         0 overflow          3 min
detailed route                 --        --               --               1 marker            35 min
ECO (122 cells, 149 nets)      --        +9.7 ps before   -24.6 ps before  1 marker            about 35 min
final, each corner's SPEF      7,673     -4.5 ps          -31.6 ps         --                  5 min
=============================  ========  ===============  ===============  ==================  ==========

Detailed routing went from 1,231 markers to 207, 58 and 4, then kept one short between ``limiter_gain_data[108]`` and ``u_limiter``'s obstruction on M5 and M6 at its west edge for fifty iterations. The ECO routed that net again from scratch and kept the same marker. Its repair found 37 slew misses (35 buffers) and 35 hold endpoints (32 buffers, with ``RSZ-0064 Unable to repair all hold checks within margin``).

The partitions' clock pins ended 12 to 38 ps after the register mean at SS, against 6 to 13 ps at the tree stage, and the port registers 40.9 ps at worst. The balance moves at every later parasitic estimate, since the tree is balanced on placement parasitics.

Flat timing
-----------

``make check-flat-timing`` timed the routed top with every partition copy's netlist and parasitics, one session a mode and corner::

    func   slow   setup  -21.6 ps (87 endpoints)   pix_in_sof -> u_pixel_path/input_sof
    func   fast   hold   -31.6 ps (2 endpoints)    u_pixel_path/input_data[41] -> u_pixel_path/input_data[37]
    shift  slow   setup  +4577 ps                  hold -11.8 ps
    mbist  slow   setup  -21.6 ps (87 endpoints)   hold -11.8 ps

Every loaded driver was annotated. The setup misses are pixel input ports: in a flat session the SDC's mean clock arrival averages over the registers of every level, 551 ps against the top's own 619 ps at SS on the earlier inputs, so the port budgets count from a different reference than the top's own sign-off. That difference is a limit of the flat check as written. The hold misses are scan hops between the top's pixel input registers, as in the top's own sign-off.

Sign-off
--------

The whole run, on 8 threads, took 26 minutes, most of it in DRC over 231 windows and in the mutants::

    SIGNOFF FAIL taimen (not signed off): 26 passed; failed: routing, ir, slack
    fail hold/func/FF: -0.031637 ns (at least 0), u_pixel_path/input_data[41]$_DFF_P_/QN to u_pixel_path/input_data[37]$_DFF_P_/SI; 61 of 3103 endpoints miss
    fail rules/Short/M6: 1 in routing/violations.txt: inst:u_limiter and limiter_gain_data[108] at 51.894 217.744 um
    fail drop/VDD: 5.234 % (at most 2), 36.6 mV at u_slice0 (130.14, 423.177)
    fail drop/VSS: 4.2786 % (at most 2), 29.9 mV at u_slice3 (130.14, 51.273)

Setup passes in every mode at +2.3 ps (SS), and the 61 hold misses at FF are the pixel input ports and scan hops of the pixel input and APB registers. Equivalence, LVS, DRC, gate simulation, crossings, clocks, electrical rules, coverage (99% of lines, 98% of branches) and mutants (90% of 30, 90% of 20) pass, as do the levels check, which reads both partitions' SIGNOFF PASS, and the die area goal. The workload draws 354 mW in all.

The denser mesh and the rows clear of the halo took the drop from 8.1% to 5.2% on VDD and from 67% to 4.3% on VSS, still more than twice the top's 2%. The drop is worst at the slices' pins in the middle of the die, and ``make check-ir-levels`` adds each slice's own 0.63% to it (5.9% on VDD). The clock arrival check (``make check-clock-levels``) finds the partitions' port registers up to 67 ps after the top's mean arrival at SS, against the plan's 30 ps, which is the same imbalance that the final report shows at their clock pins.

What is open at the top: the hold misses (a second ECO round, with the margin held through its own routing), the drop (more metal at the top or a denser bump array than the plan's), the short at the limiter's west edge, and the clock balance across the levels. All stand in ``signoff/pending`` with their figures.
