VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wsi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150768 50760 ) ;
COMPONENTS 366 ;
    - _12427_ OR2x2_ASAP7_75t_R + PLACED ( 30132 37260 ) N ;
    - _12827_ INVx1_ASAP7_75t_R + PLACED ( 92988 37800 ) N ;
    - _13234_ AND5x1_ASAP7_75t_R + PLACED ( 52920 6480 ) N ;
    - _13635_ AND2x2_ASAP7_75t_R + PLACED ( 39258 8910 ) FS ;
    - _14036_ INVx1_ASAP7_75t_R + PLACED ( 143856 20520 ) N ;
    - _14438_ AO32x1_ASAP7_75t_R + PLACED ( 106542 40770 ) FS ;
    - _14842_ AO32x1_ASAP7_75t_R + PLACED ( 139482 34830 ) FS ;
    - _15244_ OA332x1_ASAP7_75t_R + PLACED ( 115182 13770 ) FS ;
    - _15644_ AO32x1_ASAP7_75t_R + PLACED ( 129546 3240 ) N ;
    - _16045_ INVx1_ASAP7_75t_R + PLACED ( 46494 32400 ) N ;
    - _16446_ INVx1_ASAP7_75t_R + PLACED ( 90288 30510 ) FS ;
    - _16846_ INVx1_ASAP7_75t_R + PLACED ( 17766 42930 ) FS ;
    - _17247_ AO32x1_ASAP7_75t_R + PLACED ( 13446 45630 ) FS ;
    - _17647_ FAx1_ASAP7_75t_R + PLACED ( 12312 30510 ) FS ;
    - _18047_ AO32x1_ASAP7_75t_R + PLACED ( 15768 14310 ) FS ;
    - _18447_ INVx1_ASAP7_75t_R + PLACED ( 60534 13230 ) FS ;
    - buffer.slot\[0\].held_flit\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 135972 41580 ) N ;
    - buffer.slot\[0\].held_flit\[256\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 138348 12150 ) FS ;
    - buffer.slot\[1\].held_flit\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 136404 40770 ) FS ;
    - buffer.slot\[1\].held_flit\[39\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 119070 45360 ) N ;
    - buffer.slot\[2\].held_flit\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 136728 41040 ) N ;
    - buffer.slot\[3\].held_flit\[109\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 109296 27540 ) N ;
    - buffer.slot\[3\].held_flit\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 136620 41310 ) FS ;
    - buffer.slot\[4\].held_flit\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 135324 41850 ) FS ;
    - buffer.slot\[4\].held_flit\[180\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 116370 25380 ) N ;
    - buffer.slot\[5\].held_flit\[251\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 114426 19710 ) FS ;
    - checking.flit\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 27756 42390 ) FS ;
    - checking.sum_flit\[273\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10206 12150 ) FS ;
    - first_station.flit\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 140724 41310 ) FS ;
    - first_station.flit\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 138618 40770 ) FS ;
    - first_station.flit\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 141426 41850 ) FS ;
    - first_station.flit\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137430 42390 ) FS ;
    - first_station.flit\[46\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 138510 40230 ) FS ;
    - first_station.flit\[55\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137430 42120 ) N ;
    - first_station.flit\[59\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 116370 40500 ) N ;
    - first_station.flit\[62\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137160 40230 ) FS ;
    - first_station.flit\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 135648 42390 ) FS ;
    - input76 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 972 32400 ) N ;
    - output723 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 149256 35640 ) N ;
    - rebuffer1395 BUFx6f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 110754 8370 ) FS ;
    - rebuffer976 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10314 15660 ) N ;
    - registers.write_data\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23166 1620 ) N ;
    - second_station.flit\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143586 43200 ) N ;
    - second_station.flit\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143424 43470 ) FS ;
    - second_station.flit\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143640 43740 ) N ;
    - second_station.flit\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 135054 45090 ) FS ;
    - second_station.flit\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137484 41850 ) FS ;
    - second_station.flit\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137052 44550 ) FS ;
    - second_station.flit\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137052 44280 ) N ;
    - second_station.flit\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 142776 42930 ) FS ;
    - second_station.flit\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143532 42390 ) FS ;
    - second_station.flit\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 141912 42390 ) FS ;
    - second_station.flit\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143370 41040 ) N ;
    - second_station.flit\[31\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 142074 41310 ) FS ;
    - second_station.flit\[32\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 135702 44550 ) FS ;
    - second_station.flit\[35\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 136188 42930 ) FS ;
    - second_station.flit\[36\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 141588 43200 ) N ;
    - second_station.flit\[38\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 138942 41310 ) FS ;
    - second_station.flit\[39\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 136890 43740 ) N ;
    - second_station.flit\[40\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143424 42660 ) N ;
    - second_station.flit\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 135054 43470 ) FS ;
    - second_station.flit\[45\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 141696 43470 ) FS ;
    - second_station.flit\[46\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143208 40770 ) FS ;
    - second_station.flit\[47\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 136404 43470 ) FS ;
    - second_station.flit\[49\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137430 43200 ) N ;
    - second_station.flit\[51\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 139482 41040 ) N ;
    - second_station.flit\[52\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 137484 42660 ) N ;
    - second_station.flit\[53\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143424 41850 ) FS ;
    - second_station.flit\[55\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143370 41580 ) N ;
    - second_station.flit\[56\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 140130 41580 ) N ;
    - second_station.flit\[57\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 141642 42120 ) N ;
    - second_station.flit\[58\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 141372 40770 ) FS ;
    - second_station.flit\[61\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 141858 40230 ) FS ;
    - second_station.flit\[63\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 140832 41040 ) N ;
    - second_station.flit\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143424 41310 ) FS ;
    - second_station.flit\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 142290 43740 ) N ;
    - second_station.flit\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 135702 44820 ) N ;
    - staging.column\[0\].collar.ram.macro_1892 TIEHIx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 35208 41040 ) N ;
    - staging.column\[2\].collar.ram.macro_1742 TIEHIx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 63990 44280 ) N ;
    - staging.column\[4\].collar.command_check$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 89262 17820 ) N ;
    - stamper.stream\[1\].count\[14\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 42768 1890 ) FS ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7020 12420 ) N ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 8370 12420 ) N ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 8586 12420 ) N ;
    - spare_c00_inv_2 INVx2_ASAP7_75t_R + PLACED ( 8802 12420 ) N ;
    - spare_c00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9018 12420 ) N ;
    - spare_c00_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 9288 12420 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9558 12420 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9882 12420 ) N ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10206 12420 ) N ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 10530 12420 ) N ;
    - spare_c00_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 10854 12420 ) N ;
    - spare_c00_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 7020 12690 ) FS ;
    - spare_c00_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 7452 12690 ) FS ;
    - spare_c00_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 7884 12690 ) FS ;
    - spare_c00_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 8316 12690 ) FS ;
    - spare_c00_select_0 AO221x1_ASAP7_75t_R + PLACED ( 8910 12690 ) FS ;
    - spare_c00_select_1 AO221x1_ASAP7_75t_R + PLACED ( 9450 12690 ) FS ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 9990 12690 ) FS ;
    - spare_c00_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 10152 12690 ) FS ;
    - spare_c01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7020 37800 ) N ;
    - spare_c01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 8370 37800 ) N ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 8586 37800 ) N ;
    - spare_c01_inv_2 INVx2_ASAP7_75t_R + PLACED ( 8802 37800 ) N ;
    - spare_c01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9018 37800 ) N ;
    - spare_c01_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 9288 37800 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9558 37800 ) N ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9882 37800 ) N ;
    - spare_c01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10206 37800 ) N ;
    - spare_c01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 10530 37800 ) N ;
    - spare_c01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 10854 37800 ) N ;
    - spare_c01_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 7020 38070 ) FS ;
    - spare_c01_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 7452 38070 ) FS ;
    - spare_c01_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 7884 38070 ) FS ;
    - spare_c01_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 8316 38070 ) FS ;
    - spare_c01_select_0 AO221x1_ASAP7_75t_R + PLACED ( 8910 38070 ) FS ;
    - spare_c01_select_1 AO221x1_ASAP7_75t_R + PLACED ( 9450 38070 ) FS ;
    - spare_c01_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 9990 38070 ) FS ;
    - spare_c01_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 10152 38070 ) FS ;
    - spare_c02_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 25002 12420 ) N ;
    - spare_c02_inv_0 INVx2_ASAP7_75t_R + PLACED ( 26352 12420 ) N ;
    - spare_c02_inv_1 INVx2_ASAP7_75t_R + PLACED ( 26568 12420 ) N ;
    - spare_c02_inv_2 INVx2_ASAP7_75t_R + PLACED ( 26784 12420 ) N ;
    - spare_c02_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 27000 12420 ) N ;
    - spare_c02_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 27270 12420 ) N ;
    - spare_c02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 27540 12420 ) N ;
    - spare_c02_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 27864 12420 ) N ;
    - spare_c02_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 28188 12420 ) N ;
    - spare_c02_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 28512 12420 ) N ;
    - spare_c02_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 28836 12420 ) N ;
    - spare_c02_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 25002 12690 ) FS ;
    - spare_c02_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 25434 12690 ) FS ;
    - spare_c02_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 25866 12690 ) FS ;
    - spare_c02_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 26298 12690 ) FS ;
    - spare_c02_select_0 AO221x1_ASAP7_75t_R + PLACED ( 26892 12690 ) FS ;
    - spare_c02_select_1 AO221x1_ASAP7_75t_R + PLACED ( 27432 12690 ) FS ;
    - spare_c02_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 27972 12690 ) FS ;
    - spare_c02_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 28134 12690 ) FS ;
    - spare_c03_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 25002 37800 ) N ;
    - spare_c03_inv_0 INVx2_ASAP7_75t_R + PLACED ( 26352 37800 ) N ;
    - spare_c03_inv_1 INVx2_ASAP7_75t_R + PLACED ( 26568 37800 ) N ;
    - spare_c03_inv_2 INVx2_ASAP7_75t_R + PLACED ( 26784 37800 ) N ;
    - spare_c03_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 27000 37800 ) N ;
    - spare_c03_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 27270 37800 ) N ;
    - spare_c03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 27540 37800 ) N ;
    - spare_c03_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 27864 37800 ) N ;
    - spare_c03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 28188 37800 ) N ;
    - spare_c03_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 28512 37800 ) N ;
    - spare_c03_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 28836 37800 ) N ;
    - spare_c03_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 25002 38070 ) FS ;
    - spare_c03_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 25434 38070 ) FS ;
    - spare_c03_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 25866 38070 ) FS ;
    - spare_c03_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 26298 38070 ) FS ;
    - spare_c03_select_0 AO221x1_ASAP7_75t_R + PLACED ( 26892 38070 ) FS ;
    - spare_c03_select_1 AO221x1_ASAP7_75t_R + PLACED ( 27432 38070 ) FS ;
    - spare_c03_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 27972 38070 ) FS ;
    - spare_c03_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 28134 38070 ) FS ;
    - spare_c04_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 42012 7830 ) FS ;
    - spare_c04_inv_0 INVx2_ASAP7_75t_R + PLACED ( 43362 7830 ) FS ;
    - spare_c04_inv_1 INVx2_ASAP7_75t_R + PLACED ( 43578 7830 ) FS ;
    - spare_c04_inv_2 INVx2_ASAP7_75t_R + PLACED ( 43794 7830 ) FS ;
    - spare_c04_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 44010 7830 ) FS ;
    - spare_c04_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 44280 7830 ) FS ;
    - spare_c04_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 44550 7830 ) FS ;
    - spare_c04_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 44874 7830 ) FS ;
    - spare_c04_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 45198 7830 ) FS ;
    - spare_c04_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 45522 7830 ) FS ;
    - spare_c04_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 45846 7830 ) FS ;
    - spare_c04_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 42012 8100 ) N ;
    - spare_c04_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 42444 8100 ) N ;
    - spare_c04_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 42876 8100 ) N ;
    - spare_c04_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 43308 8100 ) N ;
    - spare_c04_select_0 AO221x1_ASAP7_75t_R + PLACED ( 43902 8100 ) N ;
    - spare_c04_select_1 AO221x1_ASAP7_75t_R + PLACED ( 44442 8100 ) N ;
    - spare_c04_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 44982 8100 ) N ;
    - spare_c04_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 45144 8100 ) N ;
    - spare_c05_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 67986 7830 ) FS ;
    - spare_c05_inv_0 INVx2_ASAP7_75t_R + PLACED ( 69336 7830 ) FS ;
    - spare_c05_inv_1 INVx2_ASAP7_75t_R + PLACED ( 69552 7830 ) FS ;
    - spare_c05_inv_2 INVx2_ASAP7_75t_R + PLACED ( 69768 7830 ) FS ;
    - spare_c05_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 69984 7830 ) FS ;
    - spare_c05_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 70254 7830 ) FS ;
    - spare_c05_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 70524 7830 ) FS ;
    - spare_c05_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 70848 7830 ) FS ;
    - spare_c05_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 71172 7830 ) FS ;
    - spare_c05_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 71496 7830 ) FS ;
    - spare_c05_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 71820 7830 ) FS ;
    - spare_c05_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 67986 8100 ) N ;
    - spare_c05_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 68418 8100 ) N ;
    - spare_c05_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 68850 8100 ) N ;
    - spare_c05_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 69282 8100 ) N ;
    - spare_c05_select_0 AO221x1_ASAP7_75t_R + PLACED ( 69876 8100 ) N ;
    - spare_c05_select_1 AO221x1_ASAP7_75t_R + PLACED ( 70416 8100 ) N ;
    - spare_c05_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 70956 8100 ) N ;
    - spare_c05_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 71118 8100 ) N ;
    - spare_c06_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 94014 7830 ) FS ;
    - spare_c06_inv_0 INVx2_ASAP7_75t_R + PLACED ( 95364 7830 ) FS ;
    - spare_c06_inv_1 INVx2_ASAP7_75t_R + PLACED ( 95580 7830 ) FS ;
    - spare_c06_inv_2 INVx2_ASAP7_75t_R + PLACED ( 95796 7830 ) FS ;
    - spare_c06_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 96012 7830 ) FS ;
    - spare_c06_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 96282 7830 ) FS ;
    - spare_c06_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 96552 7830 ) FS ;
    - spare_c06_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 96876 7830 ) FS ;
    - spare_c06_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 97200 7830 ) FS ;
    - spare_c06_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 97524 7830 ) FS ;
    - spare_c06_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 97848 7830 ) FS ;
    - spare_c06_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 94014 8100 ) N ;
    - spare_c06_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 94446 8100 ) N ;
    - spare_c06_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 94878 8100 ) N ;
    - spare_c06_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 95310 8100 ) N ;
    - spare_c06_select_0 AO221x1_ASAP7_75t_R + PLACED ( 95904 8100 ) N ;
    - spare_c06_select_1 AO221x1_ASAP7_75t_R + PLACED ( 96444 8100 ) N ;
    - spare_c06_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 96984 8100 ) N ;
    - spare_c06_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 97146 8100 ) N ;
    - spare_c07_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 46602 35640 ) N ;
    - spare_c07_inv_0 INVx2_ASAP7_75t_R + PLACED ( 47952 35640 ) N ;
    - spare_c07_inv_1 INVx2_ASAP7_75t_R + PLACED ( 48168 35640 ) N ;
    - spare_c07_inv_2 INVx2_ASAP7_75t_R + PLACED ( 48384 35640 ) N ;
    - spare_c07_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 48600 35640 ) N ;
    - spare_c07_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 48870 35640 ) N ;
    - spare_c07_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 49140 35640 ) N ;
    - spare_c07_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 49464 35640 ) N ;
    - spare_c07_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 46602 35910 ) FS ;
    - spare_c07_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 46926 35910 ) FS ;
    - spare_c07_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 47250 35910 ) FS ;
    - spare_c07_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 47682 35910 ) FS ;
    - spare_c07_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 48114 35910 ) FS ;
    - spare_c07_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 48546 35910 ) FS ;
    - spare_c07_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 48978 35910 ) FS ;
    - spare_c07_select_0 AO221x1_ASAP7_75t_R + PLACED ( 46602 36180 ) N ;
    - spare_c07_select_1 AO221x1_ASAP7_75t_R + PLACED ( 47142 36180 ) N ;
    - spare_c07_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 47682 36180 ) N ;
    - spare_c07_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 47844 36180 ) N ;
    - spare_c08_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 60912 35640 ) N ;
    - spare_c08_inv_0 INVx2_ASAP7_75t_R + PLACED ( 62262 35640 ) N ;
    - spare_c08_inv_1 INVx2_ASAP7_75t_R + PLACED ( 62478 35640 ) N ;
    - spare_c08_inv_2 INVx2_ASAP7_75t_R + PLACED ( 62694 35640 ) N ;
    - spare_c08_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 62910 35640 ) N ;
    - spare_c08_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 63180 35640 ) N ;
    - spare_c08_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 63450 35640 ) N ;
    - spare_c08_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 63774 35640 ) N ;
    - spare_c08_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 60912 35910 ) FS ;
    - spare_c08_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 61236 35910 ) FS ;
    - spare_c08_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 61560 35910 ) FS ;
    - spare_c08_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 61992 35910 ) FS ;
    - spare_c08_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 62424 35910 ) FS ;
    - spare_c08_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 62856 35910 ) FS ;
    - spare_c08_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 63288 35910 ) FS ;
    - spare_c08_select_0 AO221x1_ASAP7_75t_R + PLACED ( 60912 36180 ) N ;
    - spare_c08_select_1 AO221x1_ASAP7_75t_R + PLACED ( 61452 36180 ) N ;
    - spare_c08_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 61992 36180 ) N ;
    - spare_c08_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 62154 36180 ) N ;
    - spare_c09_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 75114 35640 ) N ;
    - spare_c09_inv_0 INVx2_ASAP7_75t_R + PLACED ( 76464 35640 ) N ;
    - spare_c09_inv_1 INVx2_ASAP7_75t_R + PLACED ( 76680 35640 ) N ;
    - spare_c09_inv_2 INVx2_ASAP7_75t_R + PLACED ( 76896 35640 ) N ;
    - spare_c09_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 77112 35640 ) N ;
    - spare_c09_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 77382 35640 ) N ;
    - spare_c09_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 77652 35640 ) N ;
    - spare_c09_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 77976 35640 ) N ;
    - spare_c09_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 75114 35910 ) FS ;
    - spare_c09_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 75438 35910 ) FS ;
    - spare_c09_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 75762 35910 ) FS ;
    - spare_c09_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 76194 35910 ) FS ;
    - spare_c09_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 76626 35910 ) FS ;
    - spare_c09_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 77058 35910 ) FS ;
    - spare_c09_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 77490 35910 ) FS ;
    - spare_c09_select_0 AO221x1_ASAP7_75t_R + PLACED ( 75114 36180 ) N ;
    - spare_c09_select_1 AO221x1_ASAP7_75t_R + PLACED ( 75654 36180 ) N ;
    - spare_c09_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 76194 36180 ) N ;
    - spare_c09_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 76356 36180 ) N ;
    - spare_c10_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 89586 35640 ) N ;
    - spare_c10_inv_0 INVx2_ASAP7_75t_R + PLACED ( 90936 35640 ) N ;
    - spare_c10_inv_1 INVx2_ASAP7_75t_R + PLACED ( 91152 35640 ) N ;
    - spare_c10_inv_2 INVx2_ASAP7_75t_R + PLACED ( 91368 35640 ) N ;
    - spare_c10_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 91584 35640 ) N ;
    - spare_c10_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 91854 35640 ) N ;
    - spare_c10_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 92124 35640 ) N ;
    - spare_c10_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 92448 35640 ) N ;
    - spare_c10_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 89586 35910 ) FS ;
    - spare_c10_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 89910 35910 ) FS ;
    - spare_c10_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 90234 35910 ) FS ;
    - spare_c10_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 90666 35910 ) FS ;
    - spare_c10_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 91098 35910 ) FS ;
    - spare_c10_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 91530 35910 ) FS ;
    - spare_c10_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 91962 35910 ) FS ;
    - spare_c10_select_0 AO221x1_ASAP7_75t_R + PLACED ( 89586 36180 ) N ;
    - spare_c10_select_1 AO221x1_ASAP7_75t_R + PLACED ( 90126 36180 ) N ;
    - spare_c10_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 90666 36180 ) N ;
    - spare_c10_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 90828 36180 ) N ;
    - spare_c11_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 111996 12420 ) N ;
    - spare_c11_inv_0 INVx2_ASAP7_75t_R + PLACED ( 113346 12420 ) N ;
    - spare_c11_inv_1 INVx2_ASAP7_75t_R + PLACED ( 113562 12420 ) N ;
    - spare_c11_inv_2 INVx2_ASAP7_75t_R + PLACED ( 113778 12420 ) N ;
    - spare_c11_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 113994 12420 ) N ;
    - spare_c11_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 114264 12420 ) N ;
    - spare_c11_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 114534 12420 ) N ;
    - spare_c11_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 114858 12420 ) N ;
    - spare_c11_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 115182 12420 ) N ;
    - spare_c11_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 115506 12420 ) N ;
    - spare_c11_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 115830 12420 ) N ;
    - spare_c11_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 111996 12690 ) FS ;
    - spare_c11_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 112428 12690 ) FS ;
    - spare_c11_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 112860 12690 ) FS ;
    - spare_c11_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 113292 12690 ) FS ;
    - spare_c11_select_0 AO221x1_ASAP7_75t_R + PLACED ( 113886 12690 ) FS ;
    - spare_c11_select_1 AO221x1_ASAP7_75t_R + PLACED ( 114426 12690 ) FS ;
    - spare_c11_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 114966 12690 ) FS ;
    - spare_c11_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 115128 12690 ) FS ;
    - spare_c12_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 111996 37800 ) N ;
    - spare_c12_inv_0 INVx2_ASAP7_75t_R + PLACED ( 113346 37800 ) N ;
    - spare_c12_inv_1 INVx2_ASAP7_75t_R + PLACED ( 113562 37800 ) N ;
    - spare_c12_inv_2 INVx2_ASAP7_75t_R + PLACED ( 113778 37800 ) N ;
    - spare_c12_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 113994 37800 ) N ;
    - spare_c12_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 114264 37800 ) N ;
    - spare_c12_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 114534 37800 ) N ;
    - spare_c12_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 114858 37800 ) N ;
    - spare_c12_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 115182 37800 ) N ;
    - spare_c12_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 115506 37800 ) N ;
    - spare_c12_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 115830 37800 ) N ;
    - spare_c12_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 111996 38070 ) FS ;
    - spare_c12_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 112428 38070 ) FS ;
    - spare_c12_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 112860 38070 ) FS ;
    - spare_c12_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 113292 38070 ) FS ;
    - spare_c12_select_0 AO221x1_ASAP7_75t_R + PLACED ( 113886 38070 ) FS ;
    - spare_c12_select_1 AO221x1_ASAP7_75t_R + PLACED ( 114426 38070 ) FS ;
    - spare_c12_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 114966 38070 ) FS ;
    - spare_c12_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 115128 38070 ) FS ;
    - spare_c13_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 136026 12420 ) N ;
    - spare_c13_inv_0 INVx2_ASAP7_75t_R + PLACED ( 137376 12420 ) N ;
    - spare_c13_inv_1 INVx2_ASAP7_75t_R + PLACED ( 137592 12420 ) N ;
    - spare_c13_inv_2 INVx2_ASAP7_75t_R + PLACED ( 137808 12420 ) N ;
    - spare_c13_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 138024 12420 ) N ;
    - spare_c13_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 138294 12420 ) N ;
    - spare_c13_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 138564 12420 ) N ;
    - spare_c13_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 138888 12420 ) N ;
    - spare_c13_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 139212 12420 ) N ;
    - spare_c13_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 139536 12420 ) N ;
    - spare_c13_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 139860 12420 ) N ;
    - spare_c13_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 136026 12690 ) FS ;
    - spare_c13_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 136458 12690 ) FS ;
    - spare_c13_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 136890 12690 ) FS ;
    - spare_c13_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 137322 12690 ) FS ;
    - spare_c13_select_0 AO221x1_ASAP7_75t_R + PLACED ( 137916 12690 ) FS ;
    - spare_c13_select_1 AO221x1_ASAP7_75t_R + PLACED ( 138456 12690 ) FS ;
    - spare_c13_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 138996 12690 ) FS ;
    - spare_c13_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 139158 12690 ) FS ;
    - spare_c14_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 136026 37800 ) N ;
    - spare_c14_inv_0 INVx2_ASAP7_75t_R + PLACED ( 137376 37800 ) N ;
    - spare_c14_inv_1 INVx2_ASAP7_75t_R + PLACED ( 137592 37800 ) N ;
    - spare_c14_inv_2 INVx2_ASAP7_75t_R + PLACED ( 137808 37800 ) N ;
    - spare_c14_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 138024 37800 ) N ;
    - spare_c14_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 138294 37800 ) N ;
    - spare_c14_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 138564 37800 ) N ;
    - spare_c14_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 138888 37800 ) N ;
    - spare_c14_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 139212 37800 ) N ;
    - spare_c14_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 139536 37800 ) N ;
    - spare_c14_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 139860 37800 ) N ;
    - spare_c14_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 136026 38070 ) FS ;
    - spare_c14_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 136458 38070 ) FS ;
    - spare_c14_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 136890 38070 ) FS ;
    - spare_c14_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 137322 38070 ) FS ;
    - spare_c14_select_0 AO221x1_ASAP7_75t_R + PLACED ( 137916 38070 ) FS ;
    - spare_c14_select_1 AO221x1_ASAP7_75t_R + PLACED ( 138456 38070 ) FS ;
    - spare_c14_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 138996 38070 ) FS ;
    - spare_c14_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 139158 38070 ) FS ;
END COMPONENTS

END DESIGN
