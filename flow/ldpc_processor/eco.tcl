# SCAN
swap_scan_flops scan_en
