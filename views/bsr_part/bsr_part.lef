VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bsr_part
  FOREIGN bsr_part 0 0 ;
  CLASS BLOCK ;
  SIZE 116.91 BY 171.99 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 86.016 116.91 86.04 ;
    END
  END clk
  PIN mbist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 15.456 116.91 15.48 ;
    END
  END mbist_addr[0]
  PIN mbist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 15.648 116.91 15.672 ;
    END
  END mbist_addr[1]
  PIN mbist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 15.84 116.91 15.864 ;
    END
  END mbist_addr[2]
  PIN mbist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 16.032 116.91 16.056 ;
    END
  END mbist_addr[3]
  PIN mbist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 16.224 116.91 16.248 ;
    END
  END mbist_addr[4]
  PIN mbist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 16.416 116.91 16.44 ;
    END
  END mbist_addr[5]
  PIN mbist_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 16.608 116.91 16.632 ;
    END
  END mbist_addr[6]
  PIN mbist_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 16.8 116.91 16.824 ;
    END
  END mbist_addr[7]
  PIN mbist_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 15.264 116.91 15.288 ;
    END
  END mbist_data
  PIN mbist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 14.688 116.91 14.712 ;
    END
  END mbist_en
  PIN mbist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 16.992 116.91 17.016 ;
    END
  END mbist_fail[0]
  PIN mbist_fail[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 18.912 116.91 18.936 ;
    END
  END mbist_fail[10]
  PIN mbist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 17.184 116.91 17.208 ;
    END
  END mbist_fail[1]
  PIN mbist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 17.376 116.91 17.4 ;
    END
  END mbist_fail[2]
  PIN mbist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 17.568 116.91 17.592 ;
    END
  END mbist_fail[3]
  PIN mbist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 17.76 116.91 17.784 ;
    END
  END mbist_fail[4]
  PIN mbist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 17.952 116.91 17.976 ;
    END
  END mbist_fail[5]
  PIN mbist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 18.144 116.91 18.168 ;
    END
  END mbist_fail[6]
  PIN mbist_fail[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 18.336 116.91 18.36 ;
    END
  END mbist_fail[7]
  PIN mbist_fail[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 18.528 116.91 18.552 ;
    END
  END mbist_fail[8]
  PIN mbist_fail[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 18.72 116.91 18.744 ;
    END
  END mbist_fail[9]
  PIN mbist_read
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 15.072 116.91 15.096 ;
    END
  END mbist_read
  PIN mbist_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 14.88 116.91 14.904 ;
    END
  END mbist_write
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.4 0.024 2.424 ;
    END
  END pix_data[0]
  PIN pix_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.32 0.024 4.344 ;
    END
  END pix_data[10]
  PIN pix_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.512 0.024 4.536 ;
    END
  END pix_data[11]
  PIN pix_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.704 0.024 4.728 ;
    END
  END pix_data[12]
  PIN pix_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.896 0.024 4.92 ;
    END
  END pix_data[13]
  PIN pix_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.592 0.024 2.616 ;
    END
  END pix_data[1]
  PIN pix_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.784 0.024 2.808 ;
    END
  END pix_data[2]
  PIN pix_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.976 0.024 3 ;
    END
  END pix_data[3]
  PIN pix_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.168 0.024 3.192 ;
    END
  END pix_data[4]
  PIN pix_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.36 0.024 3.384 ;
    END
  END pix_data[5]
  PIN pix_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.552 0.024 3.576 ;
    END
  END pix_data[6]
  PIN pix_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.744 0.024 3.768 ;
    END
  END pix_data[7]
  PIN pix_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.936 0.024 3.96 ;
    END
  END pix_data[8]
  PIN pix_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.128 0.024 4.152 ;
    END
  END pix_data[9]
  PIN pix_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.208 0.024 2.232 ;
    END
  END pix_ready
  PIN pix_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.024 2.04 ;
    END
  END pix_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 2.4 116.91 2.424 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 4.32 116.91 4.344 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 4.512 116.91 4.536 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 4.704 116.91 4.728 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 4.896 116.91 4.92 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 5.088 116.91 5.112 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 5.28 116.91 5.304 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 5.472 116.91 5.496 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 5.664 116.91 5.688 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 5.856 116.91 5.88 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 6.048 116.91 6.072 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 2.592 116.91 2.616 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 6.24 116.91 6.264 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 6.432 116.91 6.456 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 6.624 116.91 6.648 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 6.816 116.91 6.84 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 7.008 116.91 7.032 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 7.2 116.91 7.224 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 7.392 116.91 7.416 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 7.584 116.91 7.608 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 7.776 116.91 7.8 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 7.968 116.91 7.992 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 2.784 116.91 2.808 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 8.16 116.91 8.184 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 8.352 116.91 8.376 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 8.544 116.91 8.568 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 8.736 116.91 8.76 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 8.928 116.91 8.952 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 9.12 116.91 9.144 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 9.312 116.91 9.336 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 9.504 116.91 9.528 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 9.696 116.91 9.72 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 9.888 116.91 9.912 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 2.976 116.91 3 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 10.08 116.91 10.104 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 10.272 116.91 10.296 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 10.464 116.91 10.488 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 10.656 116.91 10.68 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 10.848 116.91 10.872 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 11.04 116.91 11.064 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 11.232 116.91 11.256 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 11.424 116.91 11.448 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 11.616 116.91 11.64 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 11.808 116.91 11.832 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 3.168 116.91 3.192 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 12 116.91 12.024 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 12.192 116.91 12.216 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 12.384 116.91 12.408 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 12.576 116.91 12.6 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 12.768 116.91 12.792 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 12.96 116.91 12.984 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 13.152 116.91 13.176 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 13.344 116.91 13.368 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 13.536 116.91 13.56 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 13.728 116.91 13.752 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 3.36 116.91 3.384 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 13.92 116.91 13.944 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 14.112 116.91 14.136 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 14.304 116.91 14.328 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 14.496 116.91 14.52 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 3.552 116.91 3.576 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 3.744 116.91 3.768 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 3.936 116.91 3.96 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 4.128 116.91 4.152 ;
    END
  END res_data[9]
  PIN res_grant
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 2.208 116.91 2.232 ;
    END
  END res_grant
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 2.016 116.91 2.04 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 85.248 116.91 85.272 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 19.104 116.91 19.128 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 19.488 116.91 19.512 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 19.68 116.91 19.704 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 19.872 116.91 19.896 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 20.064 116.91 20.088 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 20.256 116.91 20.28 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 20.448 116.91 20.472 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 20.64 116.91 20.664 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 20.832 116.91 20.856 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 21.024 116.91 21.048 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 21.216 116.91 21.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 21.408 116.91 21.432 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 21.6 116.91 21.624 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 21.792 116.91 21.816 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 21.984 116.91 22.008 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 22.176 116.91 22.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 22.368 116.91 22.392 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  116.886 19.296 116.91 19.32 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 168.721 115.83 169.265 ;
        RECT  1.08 163.321 115.83 163.865 ;
        RECT  1.08 157.921 115.83 158.465 ;
        RECT  1.08 152.521 115.83 153.065 ;
        RECT  1.08 147.121 115.83 147.665 ;
        RECT  1.08 141.721 115.83 142.265 ;
        RECT  1.08 136.321 115.83 136.865 ;
        RECT  1.08 130.921 115.83 131.465 ;
        RECT  1.08 125.521 115.83 126.065 ;
        RECT  1.08 120.121 115.83 120.665 ;
        RECT  1.08 114.721 115.83 115.265 ;
        RECT  1.08 109.321 115.83 109.865 ;
        RECT  1.08 103.921 115.83 104.465 ;
        RECT  1.08 98.521 115.83 99.065 ;
        RECT  1.08 93.121 115.83 93.665 ;
        RECT  1.08 87.721 115.83 88.265 ;
        RECT  1.08 82.321 115.83 82.865 ;
        RECT  1.08 76.921 115.83 77.465 ;
        RECT  1.08 71.521 115.83 72.065 ;
        RECT  1.08 66.121 115.83 66.665 ;
        RECT  1.08 60.721 115.83 61.265 ;
        RECT  1.08 55.321 115.83 55.865 ;
        RECT  1.08 49.921 115.83 50.465 ;
        RECT  1.08 44.521 115.83 45.065 ;
        RECT  1.08 39.121 115.83 39.665 ;
        RECT  1.08 33.721 115.83 34.265 ;
        RECT  1.08 28.321 115.83 28.865 ;
        RECT  1.08 22.921 115.83 23.465 ;
        RECT  1.08 17.521 115.83 18.065 ;
        RECT  1.08 12.121 115.83 12.665 ;
        RECT  1.08 6.721 115.83 7.265 ;
        RECT  1.08 1.321 115.83 1.865 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 169.361 115.83 169.905 ;
        RECT  1.08 163.961 115.83 164.505 ;
        RECT  1.08 158.561 115.83 159.105 ;
        RECT  1.08 153.161 115.83 153.705 ;
        RECT  1.08 147.761 115.83 148.305 ;
        RECT  1.08 142.361 115.83 142.905 ;
        RECT  1.08 136.961 115.83 137.505 ;
        RECT  1.08 131.561 115.83 132.105 ;
        RECT  1.08 126.161 115.83 126.705 ;
        RECT  1.08 120.761 115.83 121.305 ;
        RECT  1.08 115.361 115.83 115.905 ;
        RECT  1.08 109.961 115.83 110.505 ;
        RECT  1.08 104.561 115.83 105.105 ;
        RECT  1.08 99.161 115.83 99.705 ;
        RECT  1.08 93.761 115.83 94.305 ;
        RECT  1.08 88.361 115.83 88.905 ;
        RECT  1.08 82.961 115.83 83.505 ;
        RECT  1.08 77.561 115.83 78.105 ;
        RECT  1.08 72.161 115.83 72.705 ;
        RECT  1.08 66.761 115.83 67.305 ;
        RECT  1.08 61.361 115.83 61.905 ;
        RECT  1.08 55.961 115.83 56.505 ;
        RECT  1.08 50.561 115.83 51.105 ;
        RECT  1.08 45.161 115.83 45.705 ;
        RECT  1.08 39.761 115.83 40.305 ;
        RECT  1.08 34.361 115.83 34.905 ;
        RECT  1.08 28.961 115.83 29.505 ;
        RECT  1.08 23.561 115.83 24.105 ;
        RECT  1.08 18.161 115.83 18.705 ;
        RECT  1.08 12.761 115.83 13.305 ;
        RECT  1.08 7.361 115.83 7.905 ;
        RECT  1.08 1.961 115.83 2.505 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 116.91 171.99 ;
    LAYER LVTP ;
     RECT  0 0 116.91 171.99 ;
    LAYER RVTN ;
     RECT  0 0 116.91 171.99 ;
    LAYER RVTP ;
     RECT  0 0 116.91 171.99 ;
    LAYER SLVTN ;
     RECT  0 0 116.91 171.99 ;
    LAYER SLVTP ;
     RECT  0 0 116.91 171.99 ;
    LAYER M1 ;
     RECT  0 0 116.91 171.99 ;
    LAYER M2 ;
     RECT  0 0 116.91 171.99 ;
    LAYER M3 ;
     RECT  0 0 116.91 171.99 ;
    LAYER M4 ;
     RECT  0 0 116.91 171.99 ;
    LAYER M5 ;
     RECT  0 0 116.91 171.99 ;
    LAYER M6 ;
     RECT  0 0 116.91 171.99 ;
  END
END bsr_part
END LIBRARY
