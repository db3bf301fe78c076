# Deliberate bad edit for the self-test of the drawn wiring: the box lies
# in slice 0, where the top's clock net clknet_2_1_0_clk has no wiring, so
# scripts/eco_wire.py must stop
eco_wire_clear clknet_2_1_0_clk 500.0 100.0 600.0 200.0
