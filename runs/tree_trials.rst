Clock tree trials on route-8's placement
========================================

Route-8's tree reached its latest register at 5.69 ns at slow, with 481 balance buffers, and the tree builder had made all of its 1,759 buffers ``sg13g2_buf_16``. These trials rebuilt only the tree stage (``make cts``, 2 or 3 threads each) on a copy of route-8's placed database, which a clean rebuild of ba96ff8 at 8 threads gave again. Every figure is the tree stage's own timing on placement parasitics, in capture mode at slow, and is an estimate of what the routed tree gives.

Route-8's tree
--------------

Traced from the ``clk`` pad, the core clock reached the group muxes at 1.45 ns: the input pad drove 1 mm of wire to the cluster by itself (0.58 ns). Below the muxes each group's tree added 1.6 to 2.4 ns, and the balance buffers another 0.9 to 1.6 ns. The ADC test mux's input hung on the group 0 root through a ``buf_4`` 800 um away, and the mux cell (``sg13g2_mux2_1``) drove its tree's first wire with a 0.85 ns edge, so the ADC branch came 1.1 ns after group 0's own tree and the balance padded every group up to it::

    Clock balance: latest leaf 5.006 ns, 481 buffers
    TREE adc:     1060 sinks  earliest 5.449  mean 5.665
    TREE group0:  1487 sinks  earliest 4.819  mean 4.895  latest 4.977

Trials
------

=========== ================= ======== ================================== ========== =========== ========== ========= ===========
Trial       Tree, leaf buffer Distance Balance                            Natural    Latest      Balance    Hold      Setup after
                                                                          latest     register    buffers    buffers   the tree
=========== ================= ======== ================================== ========== =========== ========== ========= ===========
route-8     buf_16, buf_16    200 um   to the latest, test branches as    n/a        5.69 ns     481        242       +0.357 ns
                                       leaves at their latest
T1          buf_8, buf_4      200 um   as route-8                         4.96 ns    5.77 ns     481        569       +0.424 ns
T2          buf_8, buf_4      400 um   as route-8                         4.75 ns    5.55 ns     424        389       +0.465 ns
T6          buf_16, buf_4     400 um   feeds, groups to the latest, test  3.35 ns    4.54 ns     336        467       +0.474 ns
                                       branches on their mean, four
                                       passes with the test trees inside
T8          buf_16, buf_4     400 um   as T6, test trees balanced in the  3.35 ns    4.58 ns     285        458       +0.474 ns
                                       first pass only
T9          buf_16, buf_4     400 um   as T6, test trees not balanced     3.35 ns    4.41 ns     171        489       +0.474 ns
                                       inside
=========== ================= ======== ================================== ========== =========== ========== ========= ===========

"Natural latest" is the latest register of the group trees after the builder, the far-leaf buffers and the feeds, before any balance buffer. The feeds are a ``buf_16`` at the core edge beside the ``clk`` pad, one on each group mux output, one for each test mux input beside its group mux and one on each test mux output. With them and buf_16 branches the group trees' natural latest fell from 4.75 ns (T2) to 3.35 ns (T6), and the ADC branch's natural mean from 0.88 ns to 0.30 ns behind group 0's.

On T6 the ADC tree's own balance, in func mode, padded its main branch up to the far ADC pointer registers that hang on a second branch near the core centre. That took the ADC mean from 2.66 to 4.06 ns in the first pass, and the alignment then padded every group after it. T8 balanced the test trees in the first pass only, and T9 not at all. On T9 every domain's mean lies within 0.11 ns of the others::

    Tree after repair, tree group0: 1487 registers, earliest 3.840 ns, mean 4.006 ns, latest 4.143 ns
    Tree after repair, tree adc: 1032 registers, earliest 3.695 ns, mean 3.899 ns, latest 4.412 ns
    Tree after repair, tree group1: 2547 registers, earliest 3.781 ns, mean 3.953 ns, latest 4.109 ns
    Tree after repair, tree group2: 2457 registers, earliest 3.758 ns, mean 3.984 ns, latest 4.186 ns
    Tree after repair, tree spi: 89 registers, earliest 3.719 ns, mean 3.921 ns, latest 4.127 ns

T9 is the flow of 9da4c45, which trial power-1 ran. Its latest register, 4.41 ns, is an ADC pointer register behind a far-leaf buffer, and the group trees end at 4.19 ns. Both miss the 3.5 ns that the tree should reach: the balance still takes the groups from their natural 3.35 ns to 4.19 ns, because the pass that aligns the test branches pads group 0 and the next pass pads the other groups to it, and legalization moves new buffers off the crowded cluster.

On power-1's placement
----------------------

Trial power-1 (``runs/power_1.rst``) ran the flow of T9 from synthesis with the new RTL. On its repaired database ``signoff`` failed ``clocks`` on three items: the ADC capture registers came 0.651 ns from the ``adc_clk`` mean in func (limit 0.6), since the ADC tree is no longer balanced inside, two routed ``buf_4`` leaves gave 246 ps of clock slew at typ (limit 150), and one port register of group 2 read 0.933 ns in shift before the touch-up. Three more tree trials ran on power-1's placement. The port skew column is our own estimate on placement parasitics, the capture registers against the mean of every ``adc_clk`` register in func.

=========== ============================================ =========== ========== ========= ===========
Trial       Change against power-1's flow                Latest      Balance    ADC port  Setup after
                                                         register    buffers    skew      the tree
=========== ============================================ =========== ========== ========= ===========
T10         none (power-1's tree)                        5.32 ns     299        0.755 ns  -0.066 ns
T11         far clusters hung three levels up            6.06 ns     353        n/a       -0.240 ns
T12         test trees balanced in the first pass,       4.79 ns     414        0.181 ns  -0.004 ns
            ``buf_8`` leaves
=========== ============================================ =========== ========== ========= ===========

T12 is the flow of cd88cab. It meets the port skew that ``signoff`` checks at the price of the balance buffer count, which misses 200, and no run has routed it yet. On route-8's placement the same first-pass balance (T8) gave 285 balance buffers.

Not tried
---------

The ADC domain's far registers could be placed by the ADC tree or given their own branch from the ADC mux feed. A balance that pads only to the mean of each group, not to its latest leaf, was not tried, because it widens the func skew that setup and hold see. The routed figures of T9's tree come from trial power-1 (``runs/power_1.rst``).
