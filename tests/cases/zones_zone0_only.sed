# the stimulus of release 1.2: traffic_on_all_heads writes zone 0 of each offset table only,
# while its 400-row panels with a zone shift of 8 reach zone 1 (review row P9)
s/^      write_zones(h, rows, 8, 0, 4 \* h - 3);$/      write_table(h, 0, 0, 4 * h - 3);/
