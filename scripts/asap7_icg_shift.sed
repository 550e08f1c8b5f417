# ===========================================================================
# asap7_icg_shift.sed : ASAP7 SEQ Liberty edit for shift-mode timing
# ===========================================================================
# Deletes the 'when' of each ICG cell's CLK to GCLK fall arc. With it, and
# ENA or SE held at 1, OpenSTA passes no rising clock edge through the gate.
/timing_type : combinational_fall;/{
n
/when : "(ENA) + (!ENA \* SE)";/d
}
