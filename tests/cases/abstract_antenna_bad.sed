/^  PIN cand0_data\[0\]$/,/^  END cand0_data\[0\]$/{/ANTENNAGATEAREA/d}
/^  PIN res_valid$/,/^  END res_valid$/s/ANTENNADIFFAREA [0-9.]*/ANTENNADIFFAREA 0.100000/
