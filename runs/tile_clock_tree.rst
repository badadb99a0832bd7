Road tile clock tree
====================

The tile's tree is built by the router's tree builder from LVT buffers
(BUFx4, BUFx8, BUFx12f) with skew bounded at 30 ps and the slew at the
register pins at 60 ps (SS). Clock wires are estimated as M5, the clock is
routed on M4 and M5. Once the tree stands, the constraints are read again with
``::clock_tree_built`` set, so the chain ports are timed from the registers'
mean arrival, and setup and hold are repaired at SS and FF with 5 ps of hold
margin.

Without the bound the builder spends skew on data paths. With it the tree came
out balanced::

   [INFO CTS-0901]  Latency 186.4 - 202.7 ps, skew 16.3 ps, largest slew at a register 56.8 ps, wire 3423 um
   [WARNING CTS-0928] By the timer the registers of clk lie 53.0 ps apart, over all ways and edges, derates included.
   [INFO RSZ-0046] Found 410 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 499 hold buffers.

The 53 ps of CTS-0928 include the derates and the 41 clock gates, which are
reached about 100 ps before the registers. Between registers alone, the spread
is 18 ps. Almost all hold repair sits on the chain inputs, whose minimum input
delay is 0 ps against the mean arrival, as the tile's port limits require.

The routed figures below come from the project's clock report on the final
tile with its extracted wires.

=========================== ======================== =========================
Figure                      placed, ideal clock      routed
=========================== ======================== =========================
setup at SS                 +0.6 ps                  +12.9 ps (extracted)
hold at FF                  not timed                +6.8 ps (extracted)
insertion at SS             0                        170 to 188 ps, mean 180.5
insertion at FF             0                        99 to 111 ps, mean 105.7
register spread, SS / FF    0                        17.6 / 11.9 ps
port registers from mean    0                        10.4 ps SS, 6.5 ps FF
clock buffers               0                        99
hold buffers                0                        499
=========================== ======================== =========================

Sign-off on the routed tile read a clock latency of 179.6 ps at SS and
105.5 ps at FF, a skew of 17.7 ps, a port skew of 10.1 ps and a clock slew of
40.1 ps at TT, all inside the limits (port registers within 30 ps of the mean,
slew at most 60 ps). Not checked: whether
the top's tree lands the tile pins of neighbouring tiles within 20 ps.
