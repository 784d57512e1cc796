VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blackcap_rms
  FOREIGN blackcap_rms 0 0 ;
  CLASS BLOCK ;
  SIZE 3592.64 BY 915.86 ;
  PIN dec_record[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1854.14 0 1854.34 0.72 ;
    END
  END dec_record[0]
  PIN dec_record[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1844.54 0 1844.74 0.72 ;
    END
  END dec_record[10]
  PIN dec_record[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1843.58 0 1843.78 0.72 ;
    END
  END dec_record[11]
  PIN dec_record[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1842.62 0 1842.82 0.72 ;
    END
  END dec_record[12]
  PIN dec_record[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1841.66 0 1841.86 0.72 ;
    END
  END dec_record[13]
  PIN dec_record[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1840.7 0 1840.9 0.72 ;
    END
  END dec_record[14]
  PIN dec_record[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1839.74 0 1839.94 0.72 ;
    END
  END dec_record[15]
  PIN dec_record[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1838.78 0 1838.98 0.72 ;
    END
  END dec_record[16]
  PIN dec_record[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1837.82 0 1838.02 0.72 ;
    END
  END dec_record[17]
  PIN dec_record[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1836.86 0 1837.06 0.72 ;
    END
  END dec_record[18]
  PIN dec_record[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1835.9 0 1836.1 0.72 ;
    END
  END dec_record[19]
  PIN dec_record[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1853.18 0 1853.38 0.72 ;
    END
  END dec_record[1]
  PIN dec_record[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1834.94 0 1835.14 0.72 ;
    END
  END dec_record[20]
  PIN dec_record[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1833.98 0 1834.18 0.72 ;
    END
  END dec_record[21]
  PIN dec_record[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1833.02 0 1833.22 0.72 ;
    END
  END dec_record[22]
  PIN dec_record[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1832.06 0 1832.26 0.72 ;
    END
  END dec_record[23]
  PIN dec_record[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1831.1 0 1831.3 0.72 ;
    END
  END dec_record[24]
  PIN dec_record[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1830.14 0 1830.34 0.72 ;
    END
  END dec_record[25]
  PIN dec_record[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1829.18 0 1829.38 0.72 ;
    END
  END dec_record[26]
  PIN dec_record[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1828.22 0 1828.42 0.72 ;
    END
  END dec_record[27]
  PIN dec_record[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1827.26 0 1827.46 0.72 ;
    END
  END dec_record[28]
  PIN dec_record[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1826.3 0 1826.5 0.72 ;
    END
  END dec_record[29]
  PIN dec_record[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1852.22 0 1852.42 0.72 ;
    END
  END dec_record[2]
  PIN dec_record[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1825.34 0 1825.54 0.72 ;
    END
  END dec_record[30]
  PIN dec_record[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1824.38 0 1824.58 0.72 ;
    END
  END dec_record[31]
  PIN dec_record[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1823.42 0 1823.62 0.72 ;
    END
  END dec_record[32]
  PIN dec_record[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1822.46 0 1822.66 0.72 ;
    END
  END dec_record[33]
  PIN dec_record[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1821.5 0 1821.7 0.72 ;
    END
  END dec_record[34]
  PIN dec_record[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1820.54 0 1820.74 0.72 ;
    END
  END dec_record[35]
  PIN dec_record[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1819.58 0 1819.78 0.72 ;
    END
  END dec_record[36]
  PIN dec_record[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1818.62 0 1818.82 0.72 ;
    END
  END dec_record[37]
  PIN dec_record[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1817.66 0 1817.86 0.72 ;
    END
  END dec_record[38]
  PIN dec_record[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1816.7 0 1816.9 0.72 ;
    END
  END dec_record[39]
  PIN dec_record[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1851.26 0 1851.46 0.72 ;
    END
  END dec_record[3]
  PIN dec_record[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1850.3 0 1850.5 0.72 ;
    END
  END dec_record[4]
  PIN dec_record[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1849.34 0 1849.54 0.72 ;
    END
  END dec_record[5]
  PIN dec_record[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1848.38 0 1848.58 0.72 ;
    END
  END dec_record[6]
  PIN dec_record[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1847.42 0 1847.62 0.72 ;
    END
  END dec_record[7]
  PIN dec_record[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1846.46 0 1846.66 0.72 ;
    END
  END dec_record[8]
  PIN dec_record[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1845.5 0 1845.7 0.72 ;
    END
  END dec_record[9]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1815.74 0 1815.94 0.72 ;
    END
  END dec_valid
  PIN hit_inner_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  932.54 915.14 932.74 915.86 ;
    END
  END hit_inner_data[0]
  PIN hit_inner_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  922.94 915.14 923.14 915.86 ;
    END
  END hit_inner_data[10]
  PIN hit_inner_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  921.98 915.14 922.18 915.86 ;
    END
  END hit_inner_data[11]
  PIN hit_inner_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  921.02 915.14 921.22 915.86 ;
    END
  END hit_inner_data[12]
  PIN hit_inner_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  920.06 915.14 920.26 915.86 ;
    END
  END hit_inner_data[13]
  PIN hit_inner_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  919.1 915.14 919.3 915.86 ;
    END
  END hit_inner_data[14]
  PIN hit_inner_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.14 915.14 918.34 915.86 ;
    END
  END hit_inner_data[15]
  PIN hit_inner_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  917.18 915.14 917.38 915.86 ;
    END
  END hit_inner_data[16]
  PIN hit_inner_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  916.22 915.14 916.42 915.86 ;
    END
  END hit_inner_data[17]
  PIN hit_inner_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  915.26 915.14 915.46 915.86 ;
    END
  END hit_inner_data[18]
  PIN hit_inner_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  914.3 915.14 914.5 915.86 ;
    END
  END hit_inner_data[19]
  PIN hit_inner_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  931.58 915.14 931.78 915.86 ;
    END
  END hit_inner_data[1]
  PIN hit_inner_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.34 915.14 913.54 915.86 ;
    END
  END hit_inner_data[20]
  PIN hit_inner_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  912.38 915.14 912.58 915.86 ;
    END
  END hit_inner_data[21]
  PIN hit_inner_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  911.42 915.14 911.62 915.86 ;
    END
  END hit_inner_data[22]
  PIN hit_inner_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.46 915.14 910.66 915.86 ;
    END
  END hit_inner_data[23]
  PIN hit_inner_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.62 915.14 930.82 915.86 ;
    END
  END hit_inner_data[2]
  PIN hit_inner_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  929.66 915.14 929.86 915.86 ;
    END
  END hit_inner_data[3]
  PIN hit_inner_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  928.7 915.14 928.9 915.86 ;
    END
  END hit_inner_data[4]
  PIN hit_inner_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  927.74 915.14 927.94 915.86 ;
    END
  END hit_inner_data[5]
  PIN hit_inner_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  926.78 915.14 926.98 915.86 ;
    END
  END hit_inner_data[6]
  PIN hit_inner_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  925.82 915.14 926.02 915.86 ;
    END
  END hit_inner_data[7]
  PIN hit_inner_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  924.86 915.14 925.06 915.86 ;
    END
  END hit_inner_data[8]
  PIN hit_inner_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  923.9 915.14 924.1 915.86 ;
    END
  END hit_inner_data[9]
  PIN hit_inner_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.5 915.14 933.7 915.86 ;
    END
  END hit_inner_ready
  PIN hit_inner_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.5 915.14 909.7 915.86 ;
    END
  END hit_inner_valid
  PIN hit_middle_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2059.58 915.14 2059.78 915.86 ;
    END
  END hit_middle_data[0]
  PIN hit_middle_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2049.98 915.14 2050.18 915.86 ;
    END
  END hit_middle_data[10]
  PIN hit_middle_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2049.02 915.14 2049.22 915.86 ;
    END
  END hit_middle_data[11]
  PIN hit_middle_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2048.06 915.14 2048.26 915.86 ;
    END
  END hit_middle_data[12]
  PIN hit_middle_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2047.1 915.14 2047.3 915.86 ;
    END
  END hit_middle_data[13]
  PIN hit_middle_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2046.14 915.14 2046.34 915.86 ;
    END
  END hit_middle_data[14]
  PIN hit_middle_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2045.18 915.14 2045.38 915.86 ;
    END
  END hit_middle_data[15]
  PIN hit_middle_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2044.22 915.14 2044.42 915.86 ;
    END
  END hit_middle_data[16]
  PIN hit_middle_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2043.26 915.14 2043.46 915.86 ;
    END
  END hit_middle_data[17]
  PIN hit_middle_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2042.3 915.14 2042.5 915.86 ;
    END
  END hit_middle_data[18]
  PIN hit_middle_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2041.34 915.14 2041.54 915.86 ;
    END
  END hit_middle_data[19]
  PIN hit_middle_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2058.62 915.14 2058.82 915.86 ;
    END
  END hit_middle_data[1]
  PIN hit_middle_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2040.38 915.14 2040.58 915.86 ;
    END
  END hit_middle_data[20]
  PIN hit_middle_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2039.42 915.14 2039.62 915.86 ;
    END
  END hit_middle_data[21]
  PIN hit_middle_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2038.46 915.14 2038.66 915.86 ;
    END
  END hit_middle_data[22]
  PIN hit_middle_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2037.5 915.14 2037.7 915.86 ;
    END
  END hit_middle_data[23]
  PIN hit_middle_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2057.66 915.14 2057.86 915.86 ;
    END
  END hit_middle_data[2]
  PIN hit_middle_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2056.7 915.14 2056.9 915.86 ;
    END
  END hit_middle_data[3]
  PIN hit_middle_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2055.74 915.14 2055.94 915.86 ;
    END
  END hit_middle_data[4]
  PIN hit_middle_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2054.78 915.14 2054.98 915.86 ;
    END
  END hit_middle_data[5]
  PIN hit_middle_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2053.82 915.14 2054.02 915.86 ;
    END
  END hit_middle_data[6]
  PIN hit_middle_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2052.86 915.14 2053.06 915.86 ;
    END
  END hit_middle_data[7]
  PIN hit_middle_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2051.9 915.14 2052.1 915.86 ;
    END
  END hit_middle_data[8]
  PIN hit_middle_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2050.94 915.14 2051.14 915.86 ;
    END
  END hit_middle_data[9]
  PIN hit_middle_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2060.54 915.14 2060.74 915.86 ;
    END
  END hit_middle_ready
  PIN hit_middle_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2036.54 915.14 2036.74 915.86 ;
    END
  END hit_middle_valid
  PIN hit_outer_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1570.94 915.14 1571.14 915.86 ;
    END
  END hit_outer_data[0]
  PIN hit_outer_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1561.34 915.14 1561.54 915.86 ;
    END
  END hit_outer_data[10]
  PIN hit_outer_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1560.38 915.14 1560.58 915.86 ;
    END
  END hit_outer_data[11]
  PIN hit_outer_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1559.42 915.14 1559.62 915.86 ;
    END
  END hit_outer_data[12]
  PIN hit_outer_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1558.46 915.14 1558.66 915.86 ;
    END
  END hit_outer_data[13]
  PIN hit_outer_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1557.5 915.14 1557.7 915.86 ;
    END
  END hit_outer_data[14]
  PIN hit_outer_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1556.54 915.14 1556.74 915.86 ;
    END
  END hit_outer_data[15]
  PIN hit_outer_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1555.58 915.14 1555.78 915.86 ;
    END
  END hit_outer_data[16]
  PIN hit_outer_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1554.62 915.14 1554.82 915.86 ;
    END
  END hit_outer_data[17]
  PIN hit_outer_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1553.66 915.14 1553.86 915.86 ;
    END
  END hit_outer_data[18]
  PIN hit_outer_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1552.7 915.14 1552.9 915.86 ;
    END
  END hit_outer_data[19]
  PIN hit_outer_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1569.98 915.14 1570.18 915.86 ;
    END
  END hit_outer_data[1]
  PIN hit_outer_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1551.74 915.14 1551.94 915.86 ;
    END
  END hit_outer_data[20]
  PIN hit_outer_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1550.78 915.14 1550.98 915.86 ;
    END
  END hit_outer_data[21]
  PIN hit_outer_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1549.82 915.14 1550.02 915.86 ;
    END
  END hit_outer_data[22]
  PIN hit_outer_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1548.86 915.14 1549.06 915.86 ;
    END
  END hit_outer_data[23]
  PIN hit_outer_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1569.02 915.14 1569.22 915.86 ;
    END
  END hit_outer_data[2]
  PIN hit_outer_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1568.06 915.14 1568.26 915.86 ;
    END
  END hit_outer_data[3]
  PIN hit_outer_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1567.1 915.14 1567.3 915.86 ;
    END
  END hit_outer_data[4]
  PIN hit_outer_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1566.14 915.14 1566.34 915.86 ;
    END
  END hit_outer_data[5]
  PIN hit_outer_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1565.18 915.14 1565.38 915.86 ;
    END
  END hit_outer_data[6]
  PIN hit_outer_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1564.22 915.14 1564.42 915.86 ;
    END
  END hit_outer_data[7]
  PIN hit_outer_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1563.26 915.14 1563.46 915.86 ;
    END
  END hit_outer_data[8]
  PIN hit_outer_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1562.3 915.14 1562.5 915.86 ;
    END
  END hit_outer_data[9]
  PIN hit_outer_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1571.9 915.14 1572.1 915.86 ;
    END
  END hit_outer_ready
  PIN hit_outer_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1547.9 915.14 1548.1 915.86 ;
    END
  END hit_outer_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 285.08 0.72 285.28 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 445.52 0.72 445.72 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 444.68 0.72 444.88 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 443.84 0.72 444.04 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 443 0.72 443.2 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.16 0.72 442.36 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 441.32 0.72 441.52 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 440.48 0.72 440.68 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 439.64 0.72 439.84 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 438.8 0.72 439 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.08 0.72 453.28 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 452.24 0.72 452.44 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 451.4 0.72 451.6 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.56 0.72 450.76 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 449.72 0.72 449.92 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.88 0.72 449.08 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.04 0.72 448.24 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 447.2 0.72 447.4 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 446.36 0.72 446.56 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 285.92 0.72 286.12 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 226.28 0.72 226.48 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 234.68 0.72 234.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 233.84 0.72 234.04 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 233 0.72 233.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.16 0.72 232.36 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 231.32 0.72 231.52 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 230.48 0.72 230.68 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 229.64 0.72 229.84 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 228.8 0.72 229 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 227.96 0.72 228.16 ;
    END
  END scan_in[8]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 227.12 0.72 227.32 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 242.24 0.72 242.44 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 241.4 0.72 241.6 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 240.56 0.72 240.76 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 239.72 0.72 239.92 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 238.88 0.72 239.08 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 238.04 0.72 238.24 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 237.2 0.72 237.4 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 236.36 0.72 236.56 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 235.52 0.72 235.72 ;
    END
  END scan_out[8]
  PIN trig_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 286.76 0.72 286.96 ;
    END
  END trig_clk
  PIN trig_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 287.6 0.72 287.8 ;
    END
  END trig_rst_n
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  3590.64 879.64 3592.64 881.84 ;
        RECT  0 879.64 2 881.84 ;
        RECT  0 879.64 3592.64 881.84 ;
        RECT  3590.64 829.24 3592.64 831.44 ;
        RECT  0 829.24 2 831.44 ;
        RECT  0 829.24 3592.64 831.44 ;
        RECT  3590.64 778.84 3592.64 781.04 ;
        RECT  0 778.84 2 781.04 ;
        RECT  0 778.84 3592.64 781.04 ;
        RECT  3590.64 728.44 3592.64 730.64 ;
        RECT  0 728.44 2 730.64 ;
        RECT  0 728.44 3592.64 730.64 ;
        RECT  3590.64 678.04 3592.64 680.24 ;
        RECT  0 678.04 2 680.24 ;
        RECT  0 678.04 3592.64 680.24 ;
        RECT  3590.64 627.64 3592.64 629.84 ;
        RECT  0 627.64 2 629.84 ;
        RECT  0 627.64 3592.64 629.84 ;
        RECT  3590.64 577.24 3592.64 579.44 ;
        RECT  0 577.24 2 579.44 ;
        RECT  0 577.24 3592.64 579.44 ;
        RECT  3590.64 526.84 3592.64 529.04 ;
        RECT  0 526.84 2 529.04 ;
        RECT  0 526.84 3592.64 529.04 ;
        RECT  3590.64 476.44 3592.64 478.64 ;
        RECT  0 476.44 2 478.64 ;
        RECT  0 476.44 3592.64 478.64 ;
        RECT  3590.64 426.04 3592.64 428.24 ;
        RECT  0 426.04 2 428.24 ;
        RECT  0 426.04 3592.64 428.24 ;
        RECT  3590.64 375.64 3592.64 377.84 ;
        RECT  0 375.64 2 377.84 ;
        RECT  0 375.64 3592.64 377.84 ;
        RECT  3590.64 325.24 3592.64 327.44 ;
        RECT  0 325.24 2 327.44 ;
        RECT  0 325.24 3592.64 327.44 ;
        RECT  3590.64 274.84 3592.64 277.04 ;
        RECT  0 274.84 2 277.04 ;
        RECT  0 274.84 3592.64 277.04 ;
        RECT  3590.64 224.44 3592.64 226.64 ;
        RECT  0 224.44 2 226.64 ;
        RECT  0 224.44 3592.64 226.64 ;
        RECT  3590.64 174.04 3592.64 176.24 ;
        RECT  0 174.04 2 176.24 ;
        RECT  0 174.04 3592.64 176.24 ;
        RECT  3590.64 123.64 3592.64 125.84 ;
        RECT  0 123.64 2 125.84 ;
        RECT  0 123.64 3592.64 125.84 ;
        RECT  3590.64 73.24 3592.64 75.44 ;
        RECT  0 73.24 2 75.44 ;
        RECT  0 73.24 3592.64 75.44 ;
        RECT  3590.64 22.84 3592.64 25.04 ;
        RECT  0 22.84 2 25.04 ;
        RECT  0 22.84 3592.64 25.04 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  3590.64 883.84 3592.64 886.04 ;
        RECT  0 883.84 2 886.04 ;
        RECT  0 883.84 3592.64 886.04 ;
        RECT  3590.64 833.44 3592.64 835.64 ;
        RECT  0 833.44 2 835.64 ;
        RECT  0 833.44 3592.64 835.64 ;
        RECT  3590.64 783.04 3592.64 785.24 ;
        RECT  0 783.04 2 785.24 ;
        RECT  0 783.04 3592.64 785.24 ;
        RECT  3590.64 732.64 3592.64 734.84 ;
        RECT  0 732.64 2 734.84 ;
        RECT  0 732.64 3592.64 734.84 ;
        RECT  3590.64 682.24 3592.64 684.44 ;
        RECT  0 682.24 2 684.44 ;
        RECT  0 682.24 3592.64 684.44 ;
        RECT  3590.64 631.84 3592.64 634.04 ;
        RECT  0 631.84 2 634.04 ;
        RECT  0 631.84 3592.64 634.04 ;
        RECT  3590.64 581.44 3592.64 583.64 ;
        RECT  0 581.44 2 583.64 ;
        RECT  0 581.44 3592.64 583.64 ;
        RECT  3590.64 531.04 3592.64 533.24 ;
        RECT  0 531.04 2 533.24 ;
        RECT  0 531.04 3592.64 533.24 ;
        RECT  3590.64 480.64 3592.64 482.84 ;
        RECT  0 480.64 2 482.84 ;
        RECT  0 480.64 3592.64 482.84 ;
        RECT  3590.64 430.24 3592.64 432.44 ;
        RECT  0 430.24 2 432.44 ;
        RECT  0 430.24 3592.64 432.44 ;
        RECT  3590.64 379.84 3592.64 382.04 ;
        RECT  0 379.84 2 382.04 ;
        RECT  0 379.84 3592.64 382.04 ;
        RECT  3590.64 329.44 3592.64 331.64 ;
        RECT  0 329.44 2 331.64 ;
        RECT  0 329.44 3592.64 331.64 ;
        RECT  3590.64 279.04 3592.64 281.24 ;
        RECT  0 279.04 2 281.24 ;
        RECT  0 279.04 3592.64 281.24 ;
        RECT  3590.64 228.64 3592.64 230.84 ;
        RECT  0 228.64 2 230.84 ;
        RECT  0 228.64 3592.64 230.84 ;
        RECT  3590.64 178.24 3592.64 180.44 ;
        RECT  0 178.24 2 180.44 ;
        RECT  0 178.24 3592.64 180.44 ;
        RECT  3590.64 127.84 3592.64 130.04 ;
        RECT  0 127.84 2 130.04 ;
        RECT  0 127.84 3592.64 130.04 ;
        RECT  3590.64 77.44 3592.64 79.64 ;
        RECT  0 77.44 2 79.64 ;
        RECT  0 77.44 3592.64 79.64 ;
        RECT  3590.64 27.04 3592.64 29.24 ;
        RECT  0 27.04 2 29.24 ;
        RECT  0 27.04 3592.64 29.24 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 3592.64 915.86 ;
    LAYER Metal2 ;
     RECT  0 0 3592.64 915.86 ;
    LAYER Metal3 ;
     RECT  0 0 3592.64 915.86 ;
    LAYER Metal4 ;
     RECT  0 0 3592.64 915.86 ;
    LAYER Metal5 ;
     RECT  0 0 3592.64 915.86 ;
    LAYER TopMetal1 ;
     RECT  0 0 3592.64 915.86 ;
    LAYER TopMetal2 ;
     RECT  0 0 3592.64 915.86 ;
  END
END blackcap_rms
END LIBRARY
