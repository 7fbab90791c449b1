s/^library (ete_slow_1p08V_125C)/library (ete_fast_1p32V_m40C)/
