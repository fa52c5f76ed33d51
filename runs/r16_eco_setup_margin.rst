ECO setup margin at the top
===========================

Sign-off's timing of the r15 top read setup at SS 4.2 ps worse than the
flow's timer: -5.0 ps against -0.8 ps, on crossbar route registers fed from
tile 0 (``u_tile0/xbar_tx_tag[23]`` to ``u_xbar.route_q[49]``) and on the
engine inputs of tiles 1 and 5. The top's ECO repaired setup only while it was
negative. At commit ``fcb3077`` it repairs setup while the worst slack is under
a margin that each level sets, 5 ps at the top and none in the tile, whose ECO
is unchanged.

The top was rebuilt from its floorplan at eight threads. Everything up to the
ECO is the layout of r15; the ECO's first round then ended at +0.1 ps and the
second at +1.0 ps. A run of sign-off's slack and electrical checks alone, with
an output folder of its own, was stopped once the functional mode's corners
had been timed, because the next build was about to overwrite the layout
under it. A second such run, on the layout built again from the same commit,
ended::

    SIGNOFF PARTIAL acd_top (not signed off): 1 passed; open: slack; ...
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.001245 ns, eng1_s_tdata[88] to
          u_tile1/eng_s_tdata[88]; 4 of 31455 endpoints miss, by 0.003524 ns in all
    PASS  electrical   13 of 13 items passed

Its four endpoints at SS:

::

    func SS setup  -0.0012 ns  eng1_s_tdata[88] to u_tile1
                   -0.0012 ns  u_tile0 to u_xbar.route_q[49]
                   -0.0010 ns  eng5_s_tdata[88] to u_tile5
                   -0.0001 ns  u_tile0 to u_xbar.route_q[1]
    func FF hold   +0.0044 ns

.. list-table:: ``acd_top``, setup at SS in the functional mode
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Flow's timer (ps)
     - -0.8 (2 endpoints, TNS -1.1)
     - +1.0
   * - Sign-off (ps)
     - -5.0 (6 endpoints, TNS -13.8), whole run
     - -1.2 (4 endpoints, TNS -3.5), slack check alone
   * - Hold at FF, flow / sign-off (ps)
     - +7.8 / +4.4
     - +7.8 / +4.4

No check but slack and electrical was run on this layout. The four endpoints left are the two crossbar registers, which a
later ECO round might still mend, and the engine inputs of tiles 1 and 5.

Tiles 1 and 5
-------------

The trim of r15 moved tiles 1 and 5 one level up the tree, from launching at
-11.5 ps and capturing at +25.7 ps to +14.3 ps and +2.7 ps: the move is worth
about 26 ps, where 18.6 ps would have evened the two out. A finer step was
tried: a ``BUFx12f`` beside the driver of the tile's clock net, planned at
10 ps. It measured 16.5 ps, so tiles 2 and 6 came to +15.7 ps and +17.1 ps,
but tiles 1 and 5 overshot to launching at -2.2 ps and -3.6 ps, and the flow
ended at -3.5 ps. That variant was not taken. A step of about 8 ps, or a
trim that chooses among several buffer sizes by their measured delay, would
leave tiles 1 and 5 some 6 ps on each side.
