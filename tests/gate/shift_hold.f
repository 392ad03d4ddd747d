tests/gate/held_enables_tb.sv
