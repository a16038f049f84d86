=====  ================================  =====  ====================================  ====================================  ==============
Edge   Pins                              Count  Specification's outline (um)          Derivative (um)                       Move x, y (um)
=====  ================================  =====  ====================================  ====================================  ==============
west   lnk_rd_req to lnk_rd_data[31]     43     (0.00, 60.18) to (0.00, 494.70)       (0.00, 60.18) to (0.00, 494.70)       +0.00, +0.00
west   lnk_rx_valid to lnk_rx_data[220]  225    (0.00, 559.30) to (0.00, 1021.70)     (0.00, 634.10) to (0.00, 1096.50)     +0.00, +74.80
north  ctl_clk to ctl_tx_data[7]         22     (20.01, 1583.04) to (77.97, 1583.04)  (20.01, 1732.64) to (77.97, 1732.64)  +0.00, +149.60
south  scan_en to scan_out[8]            20     (20.01, 0.00) to (107.41, 0.00)       (20.01, 0.00) to (107.41, 0.00)       +0.00, +0.00
=====  ================================  =====  ====================================  ====================================  ==============
