# Functional constraints with res_valid misspelt
s/get_ports {res_valid}/get_ports {res_vaild}/
