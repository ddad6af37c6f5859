Placement of commit 167aec0
===========================

This run is the CI run of commit ``167aec0`` (``bash .ci/run`` in a fresh
clone, with an empty ``HOME``), continued with ``make place`` to detailed
placement. It is the first run with every unit after the area cut and the
reworked demapper. The CI part passed in 66 minutes: model tests, bench,
coverage and mutants, the flow through global placement, ``signoff --early``
on the globally placed database, and the floorplan check on a good and on a
bad database::

    PASS  coverage     3 of 3 items passed
    PASS  bench        11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    2 of 2 items passed        (early, taps)
    PASS  exceptions   3 of 3 items passed        (early)
    PASS  constrained  19 of 19 items passed      (early)
    PASS  sdc          21 of 21 items passed      (early)
    the checker failed the bad floorplan, as it must
    ci: 7 passed, 0 failed

``make check-vt`` was added after this run. Run by hand on the same global
placement it read 16.5% SLVT (18,411 of 111,827 cells) and passed, and with
``CHECK_BAD_INPUT=1``, which moves every LVT cell to SLVT, it failed as it
must.

Placed timing
-------------

The placed timing at SS misses the 5% goal in the core clock::

    clk   WNS  -60.3 ps  TNS -695.9 ps  37 violating endpoints  (goal -47.1 ps)
    aclk  met, worst +381.6 ps

    -60.3  26 stages  u_demap/g_unit[8].u_distance_unit/product_q[0]
                      -> u_demap/g_group[1].u_min_group/order[2]
    -50.3  20 stages  u_demap/square_digits_q[0]
                      -> u_demap/g_unit[15].u_distance_unit/product_q[17]
    -48.1  26 stages  u_demap/g_unit[8].u_distance_unit/product_q[0]
                      -> u_demap/g_group[1].u_min_group/order[0]

All 37 failing endpoints are in the demapper, on two stages: the sum of the
two weighted squares feeding the pairwise order compare of a minimum group,
and the weight multiply. A flat synthesis of the demapper alone closed at
0.91 ns before wires, so the stages had about 35 ps for wires and skew, and
the spread of 27 units over the south-east quarter takes more. The fix is in
the RTL: a register between the sum and the order compare (about 320
flip-flops, one cycle of latency), and the weight multiply split into two
partial products across the existing stage boundary. The address handshake
between ``cell_perm`` and ``scatter`` that led the earlier run is no longer
among the ten worst paths, which all lie in the demapper.

The placement has 111,904 cells and 15,319 um2 of cells at 53.1%
utilization in a 314.6 x 262.4 um core.

Not run: clock tree, routing, GDS, the whole sign-off run.
