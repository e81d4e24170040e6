# Crossed scan chains 16 and 17
s/scan_in\[16\]/scan_in[crossed]/g
s/scan_in\[17\]/scan_in[16]/g
s/scan_in\[crossed\]/scan_in[17]/g
