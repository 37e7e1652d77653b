# Targets the layout check must reject: a slice that meets the real ones misses these utilizations and this outline

array set utilization_target {l2s_bank 60 l2s_tag 62}
set slvt_limit    0.1
set channel_limit 4.0
set outline_min   2.5
set outline_max   3.0
