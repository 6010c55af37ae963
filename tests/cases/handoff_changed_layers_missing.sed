# Changed-layers list without M7, which the ECO rewired
/^M7\t/d
