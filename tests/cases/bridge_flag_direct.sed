s/assign refuse_idle = access_phase \& ~req \& flag_last\[0\];/assign refuse_idle = access_phase \& ~req \& flag;/
