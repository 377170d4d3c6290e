# Abstract of the compact derivative, written by 'make abstract FLOW_VARIANT=compact' with
# scripts/abstract_lef.py from the routed database of its development build.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO dpd
  CLASS BLOCK ;
  FOREIGN dpd 0 0 ;
  ORIGIN 0 0 ;
  SIZE 131.22 BY 87.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 93.984 0 94.008 0.192 ;
    END
  END clk
  PIN error_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.864 87.288 18.888 87.48 ;
    END
  END error_tdata[0]
  PIN error_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.904 87.288 23.928 87.48 ;
    END
  END error_tdata[10]
  PIN error_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.384 87.288 24.408 87.48 ;
    END
  END error_tdata[11]
  PIN error_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.864 87.288 24.888 87.48 ;
    END
  END error_tdata[12]
  PIN error_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.392 87.288 25.416 87.48 ;
    END
  END error_tdata[13]
  PIN error_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.872 87.288 25.896 87.48 ;
    END
  END error_tdata[14]
  PIN error_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.4 87.288 26.424 87.48 ;
    END
  END error_tdata[15]
  PIN error_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.88 87.288 26.904 87.48 ;
    END
  END error_tdata[16]
  PIN error_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.408 87.288 27.432 87.48 ;
    END
  END error_tdata[17]
  PIN error_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.888 87.288 27.912 87.48 ;
    END
  END error_tdata[18]
  PIN error_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.416 87.288 28.44 87.48 ;
    END
  END error_tdata[19]
  PIN error_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.392 87.288 19.416 87.48 ;
    END
  END error_tdata[1]
  PIN error_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.896 87.288 28.92 87.48 ;
    END
  END error_tdata[20]
  PIN error_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.376 87.288 29.4 87.48 ;
    END
  END error_tdata[21]
  PIN error_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.904 87.288 29.928 87.48 ;
    END
  END error_tdata[22]
  PIN error_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.384 87.288 30.408 87.48 ;
    END
  END error_tdata[23]
  PIN error_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.912 87.288 30.936 87.48 ;
    END
  END error_tdata[24]
  PIN error_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.392 87.288 31.416 87.48 ;
    END
  END error_tdata[25]
  PIN error_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.92 87.288 31.944 87.48 ;
    END
  END error_tdata[26]
  PIN error_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.4 87.288 32.424 87.48 ;
    END
  END error_tdata[27]
  PIN error_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.88 87.288 32.904 87.48 ;
    END
  END error_tdata[28]
  PIN error_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.408 87.288 33.432 87.48 ;
    END
  END error_tdata[29]
  PIN error_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.872 87.288 19.896 87.48 ;
    END
  END error_tdata[2]
  PIN error_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.888 87.288 33.912 87.48 ;
    END
  END error_tdata[30]
  PIN error_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.416 87.288 34.44 87.48 ;
    END
  END error_tdata[31]
  PIN error_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.896 87.288 34.92 87.48 ;
    END
  END error_tdata[32]
  PIN error_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.424 87.288 35.448 87.48 ;
    END
  END error_tdata[33]
  PIN error_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.904 87.288 35.928 87.48 ;
    END
  END error_tdata[34]
  PIN error_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.432 87.288 36.456 87.48 ;
    END
  END error_tdata[35]
  PIN error_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.912 87.288 36.936 87.48 ;
    END
  END error_tdata[36]
  PIN error_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.392 87.288 37.416 87.48 ;
    END
  END error_tdata[37]
  PIN error_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.92 87.288 37.944 87.48 ;
    END
  END error_tdata[38]
  PIN error_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.4 87.288 38.424 87.48 ;
    END
  END error_tdata[39]
  PIN error_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.4 87.288 20.424 87.48 ;
    END
  END error_tdata[3]
  PIN error_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.928 87.288 38.952 87.48 ;
    END
  END error_tdata[40]
  PIN error_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.408 87.288 39.432 87.48 ;
    END
  END error_tdata[41]
  PIN error_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.936 87.288 39.96 87.48 ;
    END
  END error_tdata[42]
  PIN error_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.416 87.288 40.44 87.48 ;
    END
  END error_tdata[43]
  PIN error_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.896 87.288 40.92 87.48 ;
    END
  END error_tdata[44]
  PIN error_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.424 87.288 41.448 87.48 ;
    END
  END error_tdata[45]
  PIN error_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.904 87.288 41.928 87.48 ;
    END
  END error_tdata[46]
  PIN error_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.432 87.288 42.456 87.48 ;
    END
  END error_tdata[47]
  PIN error_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.88 87.288 20.904 87.48 ;
    END
  END error_tdata[4]
  PIN error_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.36 87.288 21.384 87.48 ;
    END
  END error_tdata[5]
  PIN error_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.888 87.288 21.912 87.48 ;
    END
  END error_tdata[6]
  PIN error_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.368 87.288 22.392 87.48 ;
    END
  END error_tdata[7]
  PIN error_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.896 87.288 22.92 87.48 ;
    END
  END error_tdata[8]
  PIN error_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.376 87.288 23.4 87.48 ;
    END
  END error_tdata[9]
  PIN error_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.912 87.288 42.936 87.48 ;
    END
  END error_tready
  PIN error_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.44 87.288 43.464 87.48 ;
    END
  END error_tvalid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 122.016 0 122.04 0.192 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52.464 0 52.488 0.192 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.96 0 60.984 0.192 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.776 0 61.8 0.192 ;
    END
  END reg_addr[11]
  PIN reg_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.64 0 62.664 0.192 ;
    END
  END reg_addr[12]
  PIN reg_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.456 0 63.48 0.192 ;
    END
  END reg_addr[13]
  PIN reg_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.32 0 64.344 0.192 ;
    END
  END reg_addr[14]
  PIN reg_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.184 0 65.208 0.192 ;
    END
  END reg_addr[15]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.328 0 53.352 0.192 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.144 0 54.168 0.192 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 55.008 0 55.032 0.192 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 55.824 0 55.848 0.192 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.688 0 56.712 0.192 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.552 0 57.576 0.192 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.368 0 58.392 0.192 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.232 0 59.256 0.192 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.096 0 60.12 0.192 ;
    END
  END reg_addr[9]
  PIN reg_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 49.056 0 49.08 0.192 ;
    END
  END reg_clk
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.896 0 94.92 0.192 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.344 0 103.368 0.192 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 104.208 0 104.232 0.192 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.024 0 105.048 0.192 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.936 0 105.96 0.192 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 106.752 0 106.776 0.192 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 107.616 0 107.64 0.192 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 108.432 0 108.456 0.192 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 109.248 0 109.272 0.192 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 110.16 0 110.184 0.192 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 110.976 0 111 0.192 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 95.712 0 95.736 0.192 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 111.84 0 111.864 0.192 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.656 0 112.68 0.192 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.568 0 113.592 0.192 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.384 0 114.408 0.192 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.248 0 115.272 0.192 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 116.064 0 116.088 0.192 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 116.88 0 116.904 0.192 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 117.792 0 117.816 0.192 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 118.608 0 118.632 0.192 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 119.472 0 119.496 0.192 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 96.576 0 96.6 0.192 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 120.288 0 120.312 0.192 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 121.2 0 121.224 0.192 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 97.392 0 97.416 0.192 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.304 0 98.328 0.192 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.12 0 99.144 0.192 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.936 0 99.96 0.192 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.8 0 100.824 0.192 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.616 0 101.64 0.192 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 102.528 0 102.552 0.192 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.736 0 50.76 0.192 ;
    END
  END reg_req
  PIN reg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.92 0 49.944 0.192 ;
    END
  END reg_rst_n
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66 0 66.024 0.192 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 74.496 0 74.52 0.192 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.36 0 75.384 0.192 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.224 0 76.248 0.192 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.04 0 77.064 0.192 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.904 0 77.928 0.192 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.72 0 78.744 0.192 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.632 0 79.656 0.192 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.448 0 80.472 0.192 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 81.312 0 81.336 0.192 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 82.128 0 82.152 0.192 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.864 0 66.888 0.192 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 82.992 0 83.016 0.192 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 83.856 0 83.88 0.192 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.672 0 84.696 0.192 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.536 0 85.56 0.192 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.352 0 86.376 0.192 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.264 0 87.288 0.192 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.08 0 88.104 0.192 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.944 0 88.968 0.192 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.76 0 89.784 0.192 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.624 0 90.648 0.192 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 67.728 0 67.752 0.192 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.488 0 91.512 0.192 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.304 0 92.328 0.192 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.592 0 68.616 0.192 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.408 0 69.432 0.192 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.272 0 70.296 0.192 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.088 0 71.112 0.192 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72 0 72.024 0.192 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.816 0 72.84 0.192 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 73.632 0 73.656 0.192 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.6 0 51.624 0.192 ;
    END
  END reg_write
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.168 0 93.192 0.192 ;
    END
  END rst_n
  PIN sample_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 2.496 131.22 2.52 ;
    END
  END sample_tdata[0]
  PIN sample_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 22.368 131.22 22.392 ;
    END
  END sample_tdata[10]
  PIN sample_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 24.336 131.22 24.36 ;
    END
  END sample_tdata[11]
  PIN sample_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 26.352 131.22 26.376 ;
    END
  END sample_tdata[12]
  PIN sample_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 28.32 131.22 28.344 ;
    END
  END sample_tdata[13]
  PIN sample_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 30.288 131.22 30.312 ;
    END
  END sample_tdata[14]
  PIN sample_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 32.304 131.22 32.328 ;
    END
  END sample_tdata[15]
  PIN sample_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 35.232 131.22 35.256 ;
    END
  END sample_tdata[16]
  PIN sample_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 37.056 131.22 37.08 ;
    END
  END sample_tdata[17]
  PIN sample_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 38.928 131.22 38.952 ;
    END
  END sample_tdata[18]
  PIN sample_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 40.8 131.22 40.824 ;
    END
  END sample_tdata[19]
  PIN sample_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 4.464 131.22 4.488 ;
    END
  END sample_tdata[1]
  PIN sample_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 42.672 131.22 42.696 ;
    END
  END sample_tdata[20]
  PIN sample_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 44.544 131.22 44.568 ;
    END
  END sample_tdata[21]
  PIN sample_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 46.416 131.22 46.44 ;
    END
  END sample_tdata[22]
  PIN sample_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 48.288 131.22 48.312 ;
    END
  END sample_tdata[23]
  PIN sample_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 50.208 131.22 50.232 ;
    END
  END sample_tdata[24]
  PIN sample_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 52.032 131.22 52.056 ;
    END
  END sample_tdata[25]
  PIN sample_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 53.904 131.22 53.928 ;
    END
  END sample_tdata[26]
  PIN sample_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 55.824 131.22 55.848 ;
    END
  END sample_tdata[27]
  PIN sample_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 57.648 131.22 57.672 ;
    END
  END sample_tdata[28]
  PIN sample_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 59.52 131.22 59.544 ;
    END
  END sample_tdata[29]
  PIN sample_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 6.432 131.22 6.456 ;
    END
  END sample_tdata[2]
  PIN sample_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 61.392 131.22 61.416 ;
    END
  END sample_tdata[30]
  PIN sample_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 63.264 131.22 63.288 ;
    END
  END sample_tdata[31]
  PIN sample_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 3.504 131.22 3.528 ;
    END
  END sample_tdata[32]
  PIN sample_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 5.472 131.22 5.496 ;
    END
  END sample_tdata[33]
  PIN sample_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 7.488 131.22 7.512 ;
    END
  END sample_tdata[34]
  PIN sample_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 9.456 131.22 9.48 ;
    END
  END sample_tdata[35]
  PIN sample_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 11.424 131.22 11.448 ;
    END
  END sample_tdata[36]
  PIN sample_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 13.44 131.22 13.464 ;
    END
  END sample_tdata[37]
  PIN sample_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 15.408 131.22 15.432 ;
    END
  END sample_tdata[38]
  PIN sample_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 17.424 131.22 17.448 ;
    END
  END sample_tdata[39]
  PIN sample_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 8.448 131.22 8.472 ;
    END
  END sample_tdata[3]
  PIN sample_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 19.392 131.22 19.416 ;
    END
  END sample_tdata[40]
  PIN sample_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 21.36 131.22 21.384 ;
    END
  END sample_tdata[41]
  PIN sample_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 23.376 131.22 23.4 ;
    END
  END sample_tdata[42]
  PIN sample_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 25.344 131.22 25.368 ;
    END
  END sample_tdata[43]
  PIN sample_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 27.36 131.22 27.384 ;
    END
  END sample_tdata[44]
  PIN sample_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 29.328 131.22 29.352 ;
    END
  END sample_tdata[45]
  PIN sample_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 31.344 131.22 31.368 ;
    END
  END sample_tdata[46]
  PIN sample_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 33.312 131.22 33.336 ;
    END
  END sample_tdata[47]
  PIN sample_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 36.144 131.22 36.168 ;
    END
  END sample_tdata[48]
  PIN sample_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 38.016 131.22 38.04 ;
    END
  END sample_tdata[49]
  PIN sample_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 10.416 131.22 10.44 ;
    END
  END sample_tdata[4]
  PIN sample_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 39.84 131.22 39.864 ;
    END
  END sample_tdata[50]
  PIN sample_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 41.76 131.22 41.784 ;
    END
  END sample_tdata[51]
  PIN sample_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 43.584 131.22 43.608 ;
    END
  END sample_tdata[52]
  PIN sample_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 45.504 131.22 45.528 ;
    END
  END sample_tdata[53]
  PIN sample_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 47.376 131.22 47.4 ;
    END
  END sample_tdata[54]
  PIN sample_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 49.2 131.22 49.224 ;
    END
  END sample_tdata[55]
  PIN sample_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 51.12 131.22 51.144 ;
    END
  END sample_tdata[56]
  PIN sample_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 52.992 131.22 53.016 ;
    END
  END sample_tdata[57]
  PIN sample_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 54.816 131.22 54.84 ;
    END
  END sample_tdata[58]
  PIN sample_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 56.736 131.22 56.76 ;
    END
  END sample_tdata[59]
  PIN sample_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 12.432 131.22 12.456 ;
    END
  END sample_tdata[5]
  PIN sample_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 58.608 131.22 58.632 ;
    END
  END sample_tdata[60]
  PIN sample_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 60.48 131.22 60.504 ;
    END
  END sample_tdata[61]
  PIN sample_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 62.352 131.22 62.376 ;
    END
  END sample_tdata[62]
  PIN sample_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 64.176 131.22 64.2 ;
    END
  END sample_tdata[63]
  PIN sample_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 14.4 131.22 14.424 ;
    END
  END sample_tdata[6]
  PIN sample_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 16.368 131.22 16.392 ;
    END
  END sample_tdata[7]
  PIN sample_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 18.384 131.22 18.408 ;
    END
  END sample_tdata[8]
  PIN sample_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 20.352 131.22 20.376 ;
    END
  END sample_tdata[9]
  PIN sample_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 131.028 34.224 131.22 34.248 ;
    END
  END sample_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.376 0 47.4 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.56 0 40.584 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.424 0 41.448 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.288 0 42.312 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.104 0 43.128 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.968 0 43.992 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.832 0 44.856 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.696 0 45.72 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.512 0 46.536 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 122.88 0 122.904 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 123.696 0 123.72 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 124.56 0 124.584 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 125.424 0 125.448 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 126.24 0 126.264 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 127.104 0 127.128 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 127.92 0 127.944 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 128.832 0 128.856 0.192 ;
    END
  END scan_out[7]
  PIN symbol_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 27.744 0.192 27.768 ;
    END
  END symbol_tdata[0]
  PIN symbol_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 37.728 0.192 37.752 ;
    END
  END symbol_tdata[10]
  PIN symbol_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 38.736 0.192 38.76 ;
    END
  END symbol_tdata[11]
  PIN symbol_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 39.744 0.192 39.768 ;
    END
  END symbol_tdata[12]
  PIN symbol_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40.752 0.192 40.776 ;
    END
  END symbol_tdata[13]
  PIN symbol_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 41.712 0.192 41.736 ;
    END
  END symbol_tdata[14]
  PIN symbol_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 42.72 0.192 42.744 ;
    END
  END symbol_tdata[15]
  PIN symbol_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 28.752 0.192 28.776 ;
    END
  END symbol_tdata[1]
  PIN symbol_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 29.712 0.192 29.736 ;
    END
  END symbol_tdata[2]
  PIN symbol_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30.72 0.192 30.744 ;
    END
  END symbol_tdata[3]
  PIN symbol_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 31.728 0.192 31.752 ;
    END
  END symbol_tdata[4]
  PIN symbol_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 32.736 0.192 32.76 ;
    END
  END symbol_tdata[5]
  PIN symbol_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 33.744 0.192 33.768 ;
    END
  END symbol_tdata[6]
  PIN symbol_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 34.752 0.192 34.776 ;
    END
  END symbol_tdata[7]
  PIN symbol_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 35.712 0.192 35.736 ;
    END
  END symbol_tdata[8]
  PIN symbol_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.72 0.192 36.744 ;
    END
  END symbol_tdata[9]
  PIN symbol_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 43.728 0.192 43.752 ;
    END
  END symbol_tready
  PIN symbol_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 44.736 0.192 44.76 ;
    END
  END symbol_tvalid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.192 0 48.216 0.192 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 8.16 2.151 9.76 85.36 ;
        RECT 18.96 2.151 20.56 85.36 ;
        RECT 29.76 2.151 31.36 85.36 ;
        RECT 40.56 2.151 42.16 85.36 ;
        RECT 51.36 2.151 52.96 85.36 ;
        RECT 62.16 2.151 63.76 85.36 ;
        RECT 72.96 2.151 74.56 85.36 ;
        RECT 83.76 2.151 85.36 85.36 ;
        RECT 94.56 2.151 96.16 85.36 ;
        RECT 105.36 2.151 106.96 85.36 ;
        RECT 116.16 2.151 117.76 85.36 ;
        RECT 126.96 2.151 128.56 85.36 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 5.36 2.151 6.96 85.329 ;
        RECT 16.16 2.151 17.76 85.329 ;
        RECT 26.96 2.151 28.56 85.329 ;
        RECT 37.76 2.151 39.36 85.329 ;
        RECT 48.56 2.151 50.16 85.329 ;
        RECT 59.36 2.151 60.96 85.329 ;
        RECT 70.16 2.151 71.76 85.329 ;
        RECT 80.96 2.151 82.56 85.329 ;
        RECT 91.76 2.151 93.36 85.329 ;
        RECT 102.56 2.151 104.16 85.329 ;
        RECT 113.36 2.151 114.96 85.329 ;
        RECT 124.16 2.151 125.76 85.329 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 131.22 65.61 ;
      RECT 0 65.61 109.35 87.48 ;
    LAYER M2 ;
      RECT 0 0 131.22 65.61 ;
      RECT 0 65.61 109.35 87.48 ;
    LAYER M3 ;
      RECT 0 0 131.22 65.61 ;
      RECT 0 65.61 109.35 87.48 ;
    LAYER M4 ;
      RECT 0 0 131.22 65.61 ;
      RECT 0 65.61 109.35 87.48 ;
    LAYER M5 ;
      RECT 0 0 131.22 65.61 ;
      RECT 0 65.61 109.35 87.48 ;
    LAYER M6 ;
      RECT 0 0 131.22 65.61 ;
      RECT 0 65.61 109.35 87.48 ;
    LAYER M7 ;
      RECT 0 0 131.22 65.61 ;
      RECT 0 65.61 109.35 87.48 ;
    LAYER M8 ;
      RECT 5.36 5.36 126.632 6.96 ;
      RECT 7.928 8.16 128.56 9.76 ;
      RECT 5.36 16.16 126.632 17.76 ;
      RECT 7.928 18.96 128.56 20.56 ;
      RECT 5.36 26.96 126.632 28.56 ;
      RECT 7.928 29.76 128.56 31.36 ;
      RECT 5.36 37.76 126.632 39.36 ;
      RECT 7.928 40.56 128.56 42.16 ;
      RECT 5.36 48.56 126.632 50.16 ;
      RECT 7.928 51.36 128.56 52.96 ;
      RECT 5.36 59.36 126.632 60.96 ;
      RECT 7.928 62.16 128.56 63.76 ;
      RECT 5.36 70.16 125.76 71.76 ;
      RECT 7.928 72.96 128.56 74.56 ;
      RECT 5.36 80.96 125.76 82.56 ;
      RECT 7.928 83.76 128.56 85.36 ;
    LAYER OVERLAP ;
      POLYGON 0 0 131.22 0 131.22 65.61 109.35 65.61 109.35 87.48 0 87.48 ;
  END
END dpd

END LIBRARY
