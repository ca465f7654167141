Checks on route-8's database after release 1.0
==============================================

We ran the checks that the route-8 record lists as not run, on route-8's build folder as ``make signoff`` left it (``/var/cache`` kept it over the restart). Nothing in the layout changed. The scripts came from the checkout of ba96ff8, except the group mux measurement and the hand-off corner views, which are new in 27a4996 and 9b586ed.

Bad-input twins
---------------

Each twin was called directly with the paths of route-8's files, so that make could not rebuild a stage. Every case ended as it should:

================== ======= =================================================================================================
Twin               Time    Cases
================== ======= =================================================================================================
check-floorplan    46 s    good input passes; upsized cells, rotated macro, cell in keep-out, pad on wrong side, open Metal3
                           in the keep-out, wrong routing layers, unequal chains, garbled chain line, missing database fail
scan-sim           459 s   netlist as given passes; two swapped flops fail (2,791 of 11,702,190 flop states wrong)
four-state         7 s     project RTL passes; ``sweep_dir`` without reset fails (1,451 of 2,768 cycles unknown)
func-ir            322 s   database as given passes; 33 VDD straps removed and a weaker TopMetal1 fail (VDD 2.02%); garbled
                           dump, missing dump and missing SPEF fail
shift-ir           342 s   database as given passes; 33 VDD straps removed fail (VDD 2.45%); garbled dump, missing dump and
                           missing SPEF fail
hold-buffers       13 s    database as given passes (1.61%); grown to 10.00% fails; renamed buffers and missing database fail
top-layer          75 s    database as given passes; a signal wire and a special wire above Metal5 fail; a port off its bond pad
                           fails; missing database fails
group-offsets      44 s    steps shorter than 20 ns, constraints without group clocks, missing parasitics and unset limit
                           fail; with 27a4996 also a clk low time of 2 ns and an unset clk low time
================== ======= =================================================================================================

The IR twins cut the dump to its first 5 us. The func peak window lies inside it, so the func twin's first line equals the full check. The shift twin's reads 0.83% at 87.28 mW, against the full check's 0.88% at 93.90 mW.

Group mux switching margin
--------------------------

The tester holds ``clk`` low for 25 ns before ``scan_en`` changes, and a delayed group's last pulse must leave its mux by then. ``make group-offsets`` now takes the late fall at each mux's delayed input, counted from the edge at the ``clk`` pin, at slow::

    mux 1: delayed clock falls 10.916 ns after clk at the pin
    mux 2: delayed clock falls 19.884 ns after clk at the pin
    GROUP OFFSETS PASS: steps 8.55 and 8.43 ns, at least 0 ns; mux margins 14.08 and 5.12 ns with clk low 25.0 ns before scan_en changes

At fast the falls are at 4.61 and 8.37 ns, and the steps 3.80 and 3.64 ns pass as before. Route-1 had about 3 ns of margin. Its delay lines were longer.

Top layer item
--------------

``signoff run --only routing`` on route-8 (260 s) gives the same line as before. The row stays in ``signoff/pending``::

    fail top_layer: 47 nets above Metal5: adc_clk on TopMetal2 at 108.000 399.000 um, adc_d0[0] on TopMetal2 at 108.000 518.000 um, ...

Antenna decks on the final GDS
------------------------------

We ran the kit's ``antenna.drc`` and the stricter copy from the flow notes (the driver credit taken away) on route-8's ``6_final.gds``, one core each, about 18 minutes apiece. ``signoff`` judges antennas with OpenROAD's ``check_antennas``, which found no violation.

============================ ======= ===========================================================
Deck                         Markers Nets
============================ ======= ===========================================================
kit ``antenna.drc``          0
stricter copy                34      three nets, each two gate shapes over up to six layers
============================ ======= ===========================================================

The three nets of the stricter copy. A gate inside a macro was matched to the nearest pins of the macro's edge, and for TR1 to the one of them whose Metal3 area fits the ratio (the nearer ``A_BIST_MEN`` is a short tie net):

=========================================== ========== ===========================================================
Gate                                        Ratio      Net
=========================================== ========== ===========================================================
inside TR1 (``u_trace.u_bank1``), top edge  226.9      Metal3 179.1 and Metal2 46.9, probably ``A_MEN`` from
                                                       ``wire38289`` (``sg13g2_buf_4``)
inside ET1 (``u_error_terms.u_bank1``)      201.3      probably ``A_DIN[8]`` from ``place22036`` (``sg13g2_buf_2``),
                                                       which also feeds ET3
``hold37897`` (``sg13g2_dlygate4sd3_1``) A  203.2      ``net36394`` from ``wire36395`` (``sg13g2_buf_4``)
=========================================== ========== ===========================================================

The flow notes accept a ratio up to 220 under this copy, which covers the last two. The TR1 gate does not pass that bar. OpenROAD sees 163 on the cumulative Metal3 of ``A_MEN`` against 200, because the SRAM's LEF has no antenna areas of the macro's own wiring, while the GDS carries 47 of its ratio on the macro's Metal2. The fix is an ``sg13g2_antennanp`` beside each SRAM input before global routing, as the flow notes give it for blocks without antenna data. It needs a new route, and it is not in route-8.

Hand-off views
--------------

The corner parasitics and timing views were built again with 9b586ed, which scales only the capacitance, by 1.12 and 0.88, as ``signoff`` does. We ran ``make -j 4 handoff HANDOFF_RUN=route-8`` in a clean checkout of 27a4996 on hard links to route-8's final files (1 min 41 s). Read-back passed on 15 views and 2 copies, and the manifest reads ``commit 27a49969f877...``, ``tree clean``. The netlists, LEF, pinout, chains, SDCs, IR reports and GDS have the same checksums as in release 1.0. The slow view's ``spi_miso`` output delay moved from 7.212 to 7.210 ns at the smallest load, and the fast view's from 2.762 to 2.774 ns. These views are release 1.0.1 (``runs/handoff_route8.rst``).
