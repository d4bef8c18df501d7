# SYNTHESIS
# The partitions are hardened apart and stay black boxes here.
set synth_vts {L R SL}
set flop_vt L
set abc_delay_ps 800
set prefix_adder kogge-stone
set synchronizer_source fae_sync.sv
set blackbox_modules {fae_bank}
