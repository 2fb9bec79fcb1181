# data bit 0 moves from column 0x07 to 0x06 in the decoder only
0,/28'h5F12CB7/s/28'h5F12CB7/28'h5F12CB6/
