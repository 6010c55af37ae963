# LEF abstract without its res_valid pin
/^  PIN res_valid$/,/^  END res_valid$/d
