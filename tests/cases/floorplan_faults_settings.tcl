# Planted settings fault

set signal_layers met1-met5
