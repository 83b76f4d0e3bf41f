rtl/bch_pkg.sv
rtl/bch_encoder.sv
tests/unit/bch_encoder_tb.sv
