VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO otisco_cag
  FOREIGN otisco_cag 0 0 ;
  CLASS BLOCK ;
  SIZE 2170.74 BY 2205.92 ;
  PIN apb_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  565.43 2204.92 565.71 2205.92 ;
    END
  END apb_irq
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  559.91 2204.92 560.19 2205.92 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  508.39 2204.92 508.67 2205.92 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  502.87 2204.92 503.15 2205.92 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  554.85 2204.92 555.13 2205.92 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  549.79 2204.92 550.07 2205.92 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  544.27 2204.92 544.55 2205.92 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  539.21 2204.92 539.49 2205.92 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  534.15 2204.92 534.43 2205.92 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  529.09 2204.92 529.37 2205.92 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  523.57 2204.92 523.85 2205.92 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  518.51 2204.92 518.79 2205.92 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  513.45 2204.92 513.73 2205.92 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  497.81 2204.92 498.09 2205.92 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  492.75 2204.92 493.03 2205.92 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  440.77 2204.92 441.05 2205.92 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  435.71 2204.92 435.99 2205.92 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  430.19 2204.92 430.47 2205.92 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  425.13 2204.92 425.41 2205.92 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  420.07 2204.92 420.35 2205.92 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  415.01 2204.92 415.29 2205.92 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  409.49 2204.92 409.77 2205.92 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  404.43 2204.92 404.71 2205.92 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  399.37 2204.92 399.65 2205.92 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  394.31 2204.92 394.59 2205.92 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  487.23 2204.92 487.51 2205.92 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  388.79 2204.92 389.07 2205.92 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  383.73 2204.92 384.01 2205.92 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  378.67 2204.92 378.95 2205.92 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  373.15 2204.92 373.43 2205.92 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  368.09 2204.92 368.37 2205.92 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  363.03 2204.92 363.31 2205.92 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  357.97 2204.92 358.25 2205.92 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  352.45 2204.92 352.73 2205.92 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  347.39 2204.92 347.67 2205.92 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  342.33 2204.92 342.61 2205.92 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  482.17 2204.92 482.45 2205.92 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  337.27 2204.92 337.55 2205.92 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  331.75 2204.92 332.03 2205.92 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  477.11 2204.92 477.39 2205.92 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  472.05 2204.92 472.33 2205.92 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  466.53 2204.92 466.81 2205.92 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  461.47 2204.92 461.75 2205.92 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  456.41 2204.92 456.69 2205.92 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  451.35 2204.92 451.63 2205.92 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  445.83 2204.92 446.11 2205.92 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  326.69 2204.92 326.97 2205.92 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  321.63 2204.92 321.91 2205.92 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  316.57 2204.92 316.85 2205.92 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  311.05 2204.92 311.33 2205.92 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  259.53 2204.92 259.81 2205.92 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  254.01 2204.92 254.29 2205.92 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  248.95 2204.92 249.23 2205.92 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  243.89 2204.92 244.17 2205.92 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  238.37 2204.92 238.65 2205.92 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  233.31 2204.92 233.59 2205.92 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  228.25 2204.92 228.53 2205.92 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  223.19 2204.92 223.47 2205.92 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  217.67 2204.92 217.95 2205.92 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  212.61 2204.92 212.89 2205.92 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  305.99 2204.92 306.27 2205.92 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  207.55 2204.92 207.83 2205.92 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  202.49 2204.92 202.77 2205.92 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  196.97 2204.92 197.25 2205.92 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  191.91 2204.92 192.19 2205.92 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  186.85 2204.92 187.13 2205.92 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  181.33 2204.92 181.61 2205.92 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  176.27 2204.92 176.55 2205.92 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  171.21 2204.92 171.49 2205.92 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  166.15 2204.92 166.43 2205.92 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  160.63 2204.92 160.91 2205.92 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  300.93 2204.92 301.21 2205.92 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  155.57 2204.92 155.85 2205.92 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  150.51 2204.92 150.79 2205.92 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  295.41 2204.92 295.69 2205.92 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  290.35 2204.92 290.63 2205.92 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  285.29 2204.92 285.57 2205.92 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  280.23 2204.92 280.51 2205.92 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  274.71 2204.92 274.99 2205.92 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  269.65 2204.92 269.93 2205.92 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  264.59 2204.92 264.87 2205.92 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  145.45 2204.92 145.73 2205.92 ;
    END
  END apb_pwrite
  PIN m_rec_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1002.51 1 1002.81 ;
    END
  END m_rec_tdata[0]
  PIN m_rec_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 902.55 1 902.85 ;
    END
  END m_rec_tdata[10]
  PIN m_rec_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 893.03 1 893.33 ;
    END
  END m_rec_tdata[11]
  PIN m_rec_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 882.83 1 883.13 ;
    END
  END m_rec_tdata[12]
  PIN m_rec_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 872.63 1 872.93 ;
    END
  END m_rec_tdata[13]
  PIN m_rec_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 863.11 1 863.41 ;
    END
  END m_rec_tdata[14]
  PIN m_rec_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 852.91 1 853.21 ;
    END
  END m_rec_tdata[15]
  PIN m_rec_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 842.71 1 843.01 ;
    END
  END m_rec_tdata[16]
  PIN m_rec_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 832.51 1 832.81 ;
    END
  END m_rec_tdata[17]
  PIN m_rec_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 822.99 1 823.29 ;
    END
  END m_rec_tdata[18]
  PIN m_rec_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 812.79 1 813.09 ;
    END
  END m_rec_tdata[19]
  PIN m_rec_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 992.99 1 993.29 ;
    END
  END m_rec_tdata[1]
  PIN m_rec_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 802.59 1 802.89 ;
    END
  END m_rec_tdata[20]
  PIN m_rec_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 793.07 1 793.37 ;
    END
  END m_rec_tdata[21]
  PIN m_rec_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 782.87 1 783.17 ;
    END
  END m_rec_tdata[22]
  PIN m_rec_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 772.67 1 772.97 ;
    END
  END m_rec_tdata[23]
  PIN m_rec_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 763.15 1 763.45 ;
    END
  END m_rec_tdata[24]
  PIN m_rec_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 752.95 1 753.25 ;
    END
  END m_rec_tdata[25]
  PIN m_rec_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 742.75 1 743.05 ;
    END
  END m_rec_tdata[26]
  PIN m_rec_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 732.55 1 732.85 ;
    END
  END m_rec_tdata[27]
  PIN m_rec_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 723.03 1 723.33 ;
    END
  END m_rec_tdata[28]
  PIN m_rec_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 712.83 1 713.13 ;
    END
  END m_rec_tdata[29]
  PIN m_rec_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 982.79 1 983.09 ;
    END
  END m_rec_tdata[2]
  PIN m_rec_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 702.63 1 702.93 ;
    END
  END m_rec_tdata[30]
  PIN m_rec_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 693.11 1 693.41 ;
    END
  END m_rec_tdata[31]
  PIN m_rec_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 682.91 1 683.21 ;
    END
  END m_rec_tdata[32]
  PIN m_rec_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 672.71 1 673.01 ;
    END
  END m_rec_tdata[33]
  PIN m_rec_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 662.51 1 662.81 ;
    END
  END m_rec_tdata[34]
  PIN m_rec_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 652.99 1 653.29 ;
    END
  END m_rec_tdata[35]
  PIN m_rec_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 642.79 1 643.09 ;
    END
  END m_rec_tdata[36]
  PIN m_rec_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 632.59 1 632.89 ;
    END
  END m_rec_tdata[37]
  PIN m_rec_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 623.07 1 623.37 ;
    END
  END m_rec_tdata[38]
  PIN m_rec_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 612.87 1 613.17 ;
    END
  END m_rec_tdata[39]
  PIN m_rec_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 972.59 1 972.89 ;
    END
  END m_rec_tdata[3]
  PIN m_rec_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 602.67 1 602.97 ;
    END
  END m_rec_tdata[40]
  PIN m_rec_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 593.15 1 593.45 ;
    END
  END m_rec_tdata[41]
  PIN m_rec_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 582.95 1 583.25 ;
    END
  END m_rec_tdata[42]
  PIN m_rec_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 572.75 1 573.05 ;
    END
  END m_rec_tdata[43]
  PIN m_rec_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 562.55 1 562.85 ;
    END
  END m_rec_tdata[44]
  PIN m_rec_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 553.03 1 553.33 ;
    END
  END m_rec_tdata[45]
  PIN m_rec_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 542.83 1 543.13 ;
    END
  END m_rec_tdata[46]
  PIN m_rec_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 532.63 1 532.93 ;
    END
  END m_rec_tdata[47]
  PIN m_rec_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 523.11 1 523.41 ;
    END
  END m_rec_tdata[48]
  PIN m_rec_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 512.91 1 513.21 ;
    END
  END m_rec_tdata[49]
  PIN m_rec_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 963.07 1 963.37 ;
    END
  END m_rec_tdata[4]
  PIN m_rec_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 502.71 1 503.01 ;
    END
  END m_rec_tdata[50]
  PIN m_rec_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 492.51 1 492.81 ;
    END
  END m_rec_tdata[51]
  PIN m_rec_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 482.99 1 483.29 ;
    END
  END m_rec_tdata[52]
  PIN m_rec_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 472.79 1 473.09 ;
    END
  END m_rec_tdata[53]
  PIN m_rec_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 462.59 1 462.89 ;
    END
  END m_rec_tdata[54]
  PIN m_rec_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 453.07 1 453.37 ;
    END
  END m_rec_tdata[55]
  PIN m_rec_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 442.87 1 443.17 ;
    END
  END m_rec_tdata[56]
  PIN m_rec_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 432.67 1 432.97 ;
    END
  END m_rec_tdata[57]
  PIN m_rec_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 423.15 1 423.45 ;
    END
  END m_rec_tdata[58]
  PIN m_rec_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 412.95 1 413.25 ;
    END
  END m_rec_tdata[59]
  PIN m_rec_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 952.87 1 953.17 ;
    END
  END m_rec_tdata[5]
  PIN m_rec_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 402.75 1 403.05 ;
    END
  END m_rec_tdata[60]
  PIN m_rec_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 392.55 1 392.85 ;
    END
  END m_rec_tdata[61]
  PIN m_rec_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 383.03 1 383.33 ;
    END
  END m_rec_tdata[62]
  PIN m_rec_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 372.83 1 373.13 ;
    END
  END m_rec_tdata[63]
  PIN m_rec_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 942.67 1 942.97 ;
    END
  END m_rec_tdata[6]
  PIN m_rec_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 933.15 1 933.45 ;
    END
  END m_rec_tdata[7]
  PIN m_rec_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 922.95 1 923.25 ;
    END
  END m_rec_tdata[8]
  PIN m_rec_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 912.75 1 913.05 ;
    END
  END m_rec_tdata[9]
  PIN m_rec_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 362.63 1 362.93 ;
    END
  END m_rec_tlast
  PIN m_rec_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 353.11 1 353.41 ;
    END
  END m_rec_tready
  PIN m_rec_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 342.91 1 343.21 ;
    END
  END m_rec_tvalid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  585.21 2204.92 585.49 2205.92 ;
    END
  END pclk
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1103.15 1 1103.45 ;
    END
  END pix_clk
  PIN pix_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1082.75 1 1083.05 ;
    END
  END pix_rst_n
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  605.45 2204.92 605.73 2205.92 ;
    END
  END presetn
  PIN ras_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1347.43 2204.92 1347.71 2205.92 ;
    END
  END ras_clk
  PIN ras_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1327.19 2204.92 1327.47 2205.92 ;
    END
  END ras_rst_n
  PIN s_pix_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1203.11 1 1203.41 ;
    END
  END s_pix_tdata[0]
  PIN s_pix_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1403.03 1 1403.33 ;
    END
  END s_pix_tdata[10]
  PIN s_pix_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1422.75 1 1423.05 ;
    END
  END s_pix_tdata[11]
  PIN s_pix_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1443.15 1 1443.45 ;
    END
  END s_pix_tdata[12]
  PIN s_pix_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1462.87 1 1463.17 ;
    END
  END s_pix_tdata[13]
  PIN s_pix_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1482.59 1 1482.89 ;
    END
  END s_pix_tdata[14]
  PIN s_pix_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1502.99 1 1503.29 ;
    END
  END s_pix_tdata[15]
  PIN s_pix_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1222.83 1 1223.13 ;
    END
  END s_pix_tdata[1]
  PIN s_pix_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1242.55 1 1242.85 ;
    END
  END s_pix_tdata[2]
  PIN s_pix_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1262.95 1 1263.25 ;
    END
  END s_pix_tdata[3]
  PIN s_pix_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1282.67 1 1282.97 ;
    END
  END s_pix_tdata[4]
  PIN s_pix_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1303.07 1 1303.37 ;
    END
  END s_pix_tdata[5]
  PIN s_pix_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1322.79 1 1323.09 ;
    END
  END s_pix_tdata[6]
  PIN s_pix_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1342.51 1 1342.81 ;
    END
  END s_pix_tdata[7]
  PIN s_pix_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1362.91 1 1363.21 ;
    END
  END s_pix_tdata[8]
  PIN s_pix_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1382.63 1 1382.93 ;
    END
  END s_pix_tdata[9]
  PIN s_pix_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1522.71 1 1523.01 ;
    END
  END s_pix_tlast
  PIN s_pix_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1543.11 1 1543.41 ;
    END
  END s_pix_tready
  PIN s_pix_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1562.83 1 1563.13 ;
    END
  END s_pix_tuser[0]
  PIN s_pix_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1582.55 1 1582.85 ;
    END
  END s_pix_tuser[1]
  PIN s_pix_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1602.95 1 1603.25 ;
    END
  END s_pix_tvalid
  PIN s_rect_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1025.43 2204.92 1025.71 2205.92 ;
    END
  END s_rect_tdata[0]
  PIN s_rect_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  964.71 2204.92 964.99 2205.92 ;
    END
  END s_rect_tdata[10]
  PIN s_rect_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  958.73 2204.92 959.01 2205.92 ;
    END
  END s_rect_tdata[11]
  PIN s_rect_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  952.29 2204.92 952.57 2205.92 ;
    END
  END s_rect_tdata[12]
  PIN s_rect_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  946.31 2204.92 946.59 2205.92 ;
    END
  END s_rect_tdata[13]
  PIN s_rect_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  940.33 2204.92 940.61 2205.92 ;
    END
  END s_rect_tdata[14]
  PIN s_rect_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  934.35 2204.92 934.63 2205.92 ;
    END
  END s_rect_tdata[15]
  PIN s_rect_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  928.37 2204.92 928.65 2205.92 ;
    END
  END s_rect_tdata[16]
  PIN s_rect_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  922.39 2204.92 922.67 2205.92 ;
    END
  END s_rect_tdata[17]
  PIN s_rect_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  915.95 2204.92 916.23 2205.92 ;
    END
  END s_rect_tdata[18]
  PIN s_rect_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  909.97 2204.92 910.25 2205.92 ;
    END
  END s_rect_tdata[19]
  PIN s_rect_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1018.99 2204.92 1019.27 2205.92 ;
    END
  END s_rect_tdata[1]
  PIN s_rect_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  903.99 2204.92 904.27 2205.92 ;
    END
  END s_rect_tdata[20]
  PIN s_rect_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  898.01 2204.92 898.29 2205.92 ;
    END
  END s_rect_tdata[21]
  PIN s_rect_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  892.03 2204.92 892.31 2205.92 ;
    END
  END s_rect_tdata[22]
  PIN s_rect_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  886.05 2204.92 886.33 2205.92 ;
    END
  END s_rect_tdata[23]
  PIN s_rect_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  879.61 2204.92 879.89 2205.92 ;
    END
  END s_rect_tdata[24]
  PIN s_rect_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  873.63 2204.92 873.91 2205.92 ;
    END
  END s_rect_tdata[25]
  PIN s_rect_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  867.65 2204.92 867.93 2205.92 ;
    END
  END s_rect_tdata[26]
  PIN s_rect_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  861.67 2204.92 861.95 2205.92 ;
    END
  END s_rect_tdata[27]
  PIN s_rect_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  855.69 2204.92 855.97 2205.92 ;
    END
  END s_rect_tdata[28]
  PIN s_rect_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  849.25 2204.92 849.53 2205.92 ;
    END
  END s_rect_tdata[29]
  PIN s_rect_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1013.01 2204.92 1013.29 2205.92 ;
    END
  END s_rect_tdata[2]
  PIN s_rect_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  843.27 2204.92 843.55 2205.92 ;
    END
  END s_rect_tdata[30]
  PIN s_rect_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  837.29 2204.92 837.57 2205.92 ;
    END
  END s_rect_tdata[31]
  PIN s_rect_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  831.31 2204.92 831.59 2205.92 ;
    END
  END s_rect_tdata[32]
  PIN s_rect_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  825.33 2204.92 825.61 2205.92 ;
    END
  END s_rect_tdata[33]
  PIN s_rect_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  819.35 2204.92 819.63 2205.92 ;
    END
  END s_rect_tdata[34]
  PIN s_rect_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  812.91 2204.92 813.19 2205.92 ;
    END
  END s_rect_tdata[35]
  PIN s_rect_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  806.93 2204.92 807.21 2205.92 ;
    END
  END s_rect_tdata[36]
  PIN s_rect_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  800.95 2204.92 801.23 2205.92 ;
    END
  END s_rect_tdata[37]
  PIN s_rect_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  794.97 2204.92 795.25 2205.92 ;
    END
  END s_rect_tdata[38]
  PIN s_rect_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  788.99 2204.92 789.27 2205.92 ;
    END
  END s_rect_tdata[39]
  PIN s_rect_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1007.03 2204.92 1007.31 2205.92 ;
    END
  END s_rect_tdata[3]
  PIN s_rect_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  783.01 2204.92 783.29 2205.92 ;
    END
  END s_rect_tdata[40]
  PIN s_rect_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  776.57 2204.92 776.85 2205.92 ;
    END
  END s_rect_tdata[41]
  PIN s_rect_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  770.59 2204.92 770.87 2205.92 ;
    END
  END s_rect_tdata[42]
  PIN s_rect_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  764.61 2204.92 764.89 2205.92 ;
    END
  END s_rect_tdata[43]
  PIN s_rect_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  758.63 2204.92 758.91 2205.92 ;
    END
  END s_rect_tdata[44]
  PIN s_rect_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  752.65 2204.92 752.93 2205.92 ;
    END
  END s_rect_tdata[45]
  PIN s_rect_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  746.67 2204.92 746.95 2205.92 ;
    END
  END s_rect_tdata[46]
  PIN s_rect_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  740.23 2204.92 740.51 2205.92 ;
    END
  END s_rect_tdata[47]
  PIN s_rect_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  734.25 2204.92 734.53 2205.92 ;
    END
  END s_rect_tdata[48]
  PIN s_rect_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  728.27 2204.92 728.55 2205.92 ;
    END
  END s_rect_tdata[49]
  PIN s_rect_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1001.05 2204.92 1001.33 2205.92 ;
    END
  END s_rect_tdata[4]
  PIN s_rect_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  722.29 2204.92 722.57 2205.92 ;
    END
  END s_rect_tdata[50]
  PIN s_rect_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  716.31 2204.92 716.59 2205.92 ;
    END
  END s_rect_tdata[51]
  PIN s_rect_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  709.87 2204.92 710.15 2205.92 ;
    END
  END s_rect_tdata[52]
  PIN s_rect_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  703.89 2204.92 704.17 2205.92 ;
    END
  END s_rect_tdata[53]
  PIN s_rect_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  697.91 2204.92 698.19 2205.92 ;
    END
  END s_rect_tdata[54]
  PIN s_rect_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  691.93 2204.92 692.21 2205.92 ;
    END
  END s_rect_tdata[55]
  PIN s_rect_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  685.95 2204.92 686.23 2205.92 ;
    END
  END s_rect_tdata[56]
  PIN s_rect_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  679.97 2204.92 680.25 2205.92 ;
    END
  END s_rect_tdata[57]
  PIN s_rect_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  673.53 2204.92 673.81 2205.92 ;
    END
  END s_rect_tdata[58]
  PIN s_rect_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  667.55 2204.92 667.83 2205.92 ;
    END
  END s_rect_tdata[59]
  PIN s_rect_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  995.07 2204.92 995.35 2205.92 ;
    END
  END s_rect_tdata[5]
  PIN s_rect_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  661.57 2204.92 661.85 2205.92 ;
    END
  END s_rect_tdata[60]
  PIN s_rect_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  655.59 2204.92 655.87 2205.92 ;
    END
  END s_rect_tdata[61]
  PIN s_rect_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  649.61 2204.92 649.89 2205.92 ;
    END
  END s_rect_tdata[62]
  PIN s_rect_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  643.63 2204.92 643.91 2205.92 ;
    END
  END s_rect_tdata[63]
  PIN s_rect_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  989.09 2204.92 989.37 2205.92 ;
    END
  END s_rect_tdata[6]
  PIN s_rect_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  982.65 2204.92 982.93 2205.92 ;
    END
  END s_rect_tdata[7]
  PIN s_rect_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  976.67 2204.92 976.95 2205.92 ;
    END
  END s_rect_tdata[8]
  PIN s_rect_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  970.69 2204.92 970.97 2205.92 ;
    END
  END s_rect_tdata[9]
  PIN s_rect_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  637.19 2204.92 637.47 2205.92 ;
    END
  END s_rect_tlast
  PIN s_rect_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  631.21 2204.92 631.49 2205.92 ;
    END
  END s_rect_tready
  PIN s_rect_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  625.23 2204.92 625.51 2205.92 ;
    END
  END s_rect_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1105.01 0 1105.29 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  320.25 0 320.53 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  537.37 0 537.65 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  754.49 0 754.77 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  971.61 0 971.89 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1188.73 0 1189.01 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1405.85 0 1406.13 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1622.97 0 1623.25 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1840.09 0 1840.37 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  330.37 0 330.65 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  547.49 0 547.77 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  764.61 0 764.89 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  981.73 0 982.01 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1198.85 0 1199.13 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1415.97 0 1416.25 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1633.09 0 1633.37 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1850.21 0 1850.49 1 ;
    END
  END scan_out[7]
  PIN shift_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1085.23 0 1085.51 1 ;
    END
  END shift_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1065.45 0 1065.73 1 ;
    END
  END test_mode
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 2172.48 2160.62 2174.08 ;
        RECT  10.12 2145.28 2160.62 2146.88 ;
        RECT  10.12 2118.08 2160.62 2119.68 ;
        RECT  10.12 2090.88 2160.62 2092.48 ;
        RECT  10.12 2063.68 2160.62 2065.28 ;
        RECT  10.12 2036.48 2160.62 2038.08 ;
        RECT  10.12 2009.28 2160.62 2010.88 ;
        RECT  10.12 1982.08 2160.62 1983.68 ;
        RECT  10.12 1954.88 2160.62 1956.48 ;
        RECT  10.12 1927.68 2160.62 1929.28 ;
        RECT  10.12 1900.48 2160.62 1902.08 ;
        RECT  10.12 1873.28 2160.62 1874.88 ;
        RECT  10.12 1846.08 2160.62 1847.68 ;
        RECT  10.12 1818.88 2160.62 1820.48 ;
        RECT  10.12 1791.68 2160.62 1793.28 ;
        RECT  10.12 1764.48 2160.62 1766.08 ;
        RECT  10.12 1737.28 2160.62 1738.88 ;
        RECT  10.12 1710.08 2160.62 1711.68 ;
        RECT  10.12 1682.88 2160.62 1684.48 ;
        RECT  10.12 1655.68 2160.62 1657.28 ;
        RECT  10.12 1628.48 2160.62 1630.08 ;
        RECT  10.12 1601.28 2160.62 1602.88 ;
        RECT  10.12 1574.08 2160.62 1575.68 ;
        RECT  10.12 1546.88 2160.62 1548.48 ;
        RECT  10.12 1519.68 2160.62 1521.28 ;
        RECT  10.12 1492.48 2160.62 1494.08 ;
        RECT  10.12 1465.28 2160.62 1466.88 ;
        RECT  10.12 1438.08 2160.62 1439.68 ;
        RECT  10.12 1410.88 2160.62 1412.48 ;
        RECT  10.12 1383.68 2160.62 1385.28 ;
        RECT  10.12 1356.48 2160.62 1358.08 ;
        RECT  10.12 1329.28 2160.62 1330.88 ;
        RECT  10.12 1302.08 2160.62 1303.68 ;
        RECT  10.12 1274.88 2160.62 1276.48 ;
        RECT  10.12 1247.68 2160.62 1249.28 ;
        RECT  10.12 1220.48 2160.62 1222.08 ;
        RECT  10.12 1193.28 2160.62 1194.88 ;
        RECT  10.12 1166.08 2160.62 1167.68 ;
        RECT  10.12 1138.88 2160.62 1140.48 ;
        RECT  10.12 1111.68 2160.62 1113.28 ;
        RECT  10.12 1084.48 2160.62 1086.08 ;
        RECT  10.12 1057.28 2160.62 1058.88 ;
        RECT  10.12 1030.08 2160.62 1031.68 ;
        RECT  10.12 1002.88 2160.62 1004.48 ;
        RECT  10.12 975.68 2160.62 977.28 ;
        RECT  10.12 948.48 2160.62 950.08 ;
        RECT  10.12 921.28 2160.62 922.88 ;
        RECT  10.12 894.08 2160.62 895.68 ;
        RECT  10.12 866.88 2160.62 868.48 ;
        RECT  10.12 839.68 2160.62 841.28 ;
        RECT  10.12 812.48 2160.62 814.08 ;
        RECT  10.12 785.28 2160.62 786.88 ;
        RECT  10.12 758.08 2160.62 759.68 ;
        RECT  10.12 730.88 2160.62 732.48 ;
        RECT  10.12 703.68 2160.62 705.28 ;
        RECT  10.12 676.48 2160.62 678.08 ;
        RECT  10.12 649.28 2160.62 650.88 ;
        RECT  10.12 622.08 2160.62 623.68 ;
        RECT  10.12 594.88 2160.62 596.48 ;
        RECT  10.12 567.68 2160.62 569.28 ;
        RECT  10.12 540.48 2160.62 542.08 ;
        RECT  10.12 513.28 2160.62 514.88 ;
        RECT  10.12 486.08 2160.62 487.68 ;
        RECT  10.12 458.88 2160.62 460.48 ;
        RECT  10.12 431.68 2160.62 433.28 ;
        RECT  10.12 404.48 2160.62 406.08 ;
        RECT  10.12 377.28 2160.62 378.88 ;
        RECT  10.12 350.08 2160.62 351.68 ;
        RECT  10.12 322.88 2160.62 324.48 ;
        RECT  10.12 295.68 2160.62 297.28 ;
        RECT  10.12 268.48 2160.62 270.08 ;
        RECT  10.12 241.28 2160.62 242.88 ;
        RECT  10.12 214.08 2160.62 215.68 ;
        RECT  10.12 186.88 2160.62 188.48 ;
        RECT  10.12 159.68 2160.62 161.28 ;
        RECT  10.12 132.48 2160.62 134.08 ;
        RECT  10.12 105.28 2160.62 106.88 ;
        RECT  10.12 78.08 2160.62 79.68 ;
        RECT  10.12 50.88 2160.62 52.48 ;
        RECT  10.12 23.68 2160.62 25.28 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 2186.08 2160.62 2187.68 ;
        RECT  10.12 2158.88 2160.62 2160.48 ;
        RECT  10.12 2131.68 2160.62 2133.28 ;
        RECT  10.12 2104.48 2160.62 2106.08 ;
        RECT  10.12 2077.28 2160.62 2078.88 ;
        RECT  10.12 2050.08 2160.62 2051.68 ;
        RECT  10.12 2022.88 2160.62 2024.48 ;
        RECT  10.12 1995.68 2160.62 1997.28 ;
        RECT  10.12 1968.48 2160.62 1970.08 ;
        RECT  10.12 1941.28 2160.62 1942.88 ;
        RECT  10.12 1914.08 2160.62 1915.68 ;
        RECT  10.12 1886.88 2160.62 1888.48 ;
        RECT  10.12 1859.68 2160.62 1861.28 ;
        RECT  10.12 1832.48 2160.62 1834.08 ;
        RECT  10.12 1805.28 2160.62 1806.88 ;
        RECT  10.12 1778.08 2160.62 1779.68 ;
        RECT  10.12 1750.88 2160.62 1752.48 ;
        RECT  10.12 1723.68 2160.62 1725.28 ;
        RECT  10.12 1696.48 2160.62 1698.08 ;
        RECT  10.12 1669.28 2160.62 1670.88 ;
        RECT  10.12 1642.08 2160.62 1643.68 ;
        RECT  10.12 1614.88 2160.62 1616.48 ;
        RECT  10.12 1587.68 2160.62 1589.28 ;
        RECT  10.12 1560.48 2160.62 1562.08 ;
        RECT  10.12 1533.28 2160.62 1534.88 ;
        RECT  10.12 1506.08 2160.62 1507.68 ;
        RECT  10.12 1478.88 2160.62 1480.48 ;
        RECT  10.12 1451.68 2160.62 1453.28 ;
        RECT  10.12 1424.48 2160.62 1426.08 ;
        RECT  10.12 1397.28 2160.62 1398.88 ;
        RECT  10.12 1370.08 2160.62 1371.68 ;
        RECT  10.12 1342.88 2160.62 1344.48 ;
        RECT  10.12 1315.68 2160.62 1317.28 ;
        RECT  10.12 1288.48 2160.62 1290.08 ;
        RECT  10.12 1261.28 2160.62 1262.88 ;
        RECT  10.12 1234.08 2160.62 1235.68 ;
        RECT  10.12 1206.88 2160.62 1208.48 ;
        RECT  10.12 1179.68 2160.62 1181.28 ;
        RECT  10.12 1152.48 2160.62 1154.08 ;
        RECT  10.12 1125.28 2160.62 1126.88 ;
        RECT  10.12 1098.08 2160.62 1099.68 ;
        RECT  10.12 1070.88 2160.62 1072.48 ;
        RECT  10.12 1043.68 2160.62 1045.28 ;
        RECT  10.12 1016.48 2160.62 1018.08 ;
        RECT  10.12 989.28 2160.62 990.88 ;
        RECT  10.12 962.08 2160.62 963.68 ;
        RECT  10.12 934.88 2160.62 936.48 ;
        RECT  10.12 907.68 2160.62 909.28 ;
        RECT  10.12 880.48 2160.62 882.08 ;
        RECT  10.12 853.28 2160.62 854.88 ;
        RECT  10.12 826.08 2160.62 827.68 ;
        RECT  10.12 798.88 2160.62 800.48 ;
        RECT  10.12 771.68 2160.62 773.28 ;
        RECT  10.12 744.48 2160.62 746.08 ;
        RECT  10.12 717.28 2160.62 718.88 ;
        RECT  10.12 690.08 2160.62 691.68 ;
        RECT  10.12 662.88 2160.62 664.48 ;
        RECT  10.12 635.68 2160.62 637.28 ;
        RECT  10.12 608.48 2160.62 610.08 ;
        RECT  10.12 581.28 2160.62 582.88 ;
        RECT  10.12 554.08 2160.62 555.68 ;
        RECT  10.12 526.88 2160.62 528.48 ;
        RECT  10.12 499.68 2160.62 501.28 ;
        RECT  10.12 472.48 2160.62 474.08 ;
        RECT  10.12 445.28 2160.62 446.88 ;
        RECT  10.12 418.08 2160.62 419.68 ;
        RECT  10.12 390.88 2160.62 392.48 ;
        RECT  10.12 363.68 2160.62 365.28 ;
        RECT  10.12 336.48 2160.62 338.08 ;
        RECT  10.12 309.28 2160.62 310.88 ;
        RECT  10.12 282.08 2160.62 283.68 ;
        RECT  10.12 254.88 2160.62 256.48 ;
        RECT  10.12 227.68 2160.62 229.28 ;
        RECT  10.12 200.48 2160.62 202.08 ;
        RECT  10.12 173.28 2160.62 174.88 ;
        RECT  10.12 146.08 2160.62 147.68 ;
        RECT  10.12 118.88 2160.62 120.48 ;
        RECT  10.12 91.68 2160.62 93.28 ;
        RECT  10.12 64.48 2160.62 66.08 ;
        RECT  10.12 37.28 2160.62 38.88 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 2163.775 2205.92 ;
    LAYER pwell ;
     RECT  0 0 2163.775 2205.92 ;
    LAYER li1 ;
     RECT  0 0 2163.775 2205.92 ;
    LAYER met1 ;
     RECT  0 0 2163.775 2205.92 ;
    LAYER met2 ;
     RECT  0 0 2163.775 2205.92 ;
    LAYER met3 ;
     RECT  0 0 2163.775 2205.92 ;
    LAYER met4 ;
     RECT  0 0 2163.775 2205.92 ;
    LAYER met5 ;
     RECT  0 0 2163.775 2205.92 ;
  END
END otisco_cag
END LIBRARY
