# LEF abstract with the west edge of res_valid moved one nanometre to the east
/^  PIN res_valid$/,/^  END res_valid$/s/RECT  *\([0-9]*\.[0-9]*\) /RECT \11 /
