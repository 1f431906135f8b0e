# ECC_LAST clear on write and overwritten bit, from spare groups c0_r4 (by the
# register port) and c1_r4 (by ECC_LAST). Gate names are those of the base's
# netlist; each source net is named by a pin on it.

# NETS OF THE BASE
set write          [pin_net _080537_/Y]
set word4_n        [pin_net _088908_/Y]
set valid_n        [pin_net {u_regs.last_valid$_SDFFE_PN0P_/QN}]
set valid          [pin_net _095569_/A1]
set error          [pin_net _095569_/A2]
set reset_n        [pin_net _095569_/B]
set rdata14_others [pin_net _088905_/B2]
set clock_leaf     [clock_net $::env(SF_PATCH_CLOCK_NET)]

# NEW NETS
set write_n            [new_net eco_ecc_last_write_n]
set clear              [new_net eco_ecc_last_clear]
set valid_kept         [new_net eco_ecc_last_valid_kept]
set error_valid_n      [new_net eco_ecc_last_error_valid_n]
set overwritten_kept   [new_net eco_ecc_last_overwritten_kept]
set overwritten_next   [new_net eco_ecc_last_overwritten_next]
set overwritten_n      [new_net eco_ecc_last_overwritten_n]
set rdata14_n          [new_net eco_ecc_last_rdata14_n]

# CLEAR DECODE
# clear = write && cap_addr == 4
patch_connect spare_c0_r4_inv/A    $write
patch_connect spare_c0_r4_inv/Y    $write_n
patch_connect spare_c0_r4_nor2/A   $write_n
patch_connect spare_c0_r4_nor2/B   $word4_n
patch_connect spare_c0_r4_nor2/Y   $clear

# VALID
# The flop's D gate took valid; it now takes valid && !clear.
patch_connect spare_c1_r4_nor2/A   $valid_n
patch_connect spare_c1_r4_nor2/B   $clear
patch_connect spare_c1_r4_nor2/Y   $valid_kept
patch_connect _095569_/A1          $valid_kept

# OVERWRITTEN
# next = reset_n && !clear && (overwritten || error && valid)
patch_connect spare_c1_r4_nand2/A  $error
patch_connect spare_c1_r4_nand2/B  $valid
patch_connect spare_c1_r4_nand2/Y  $error_valid_n
patch_connect spare_c1_r4_aoi21/A1 $overwritten_n
patch_connect spare_c1_r4_aoi21/A2 $error_valid_n
patch_connect spare_c1_r4_aoi21/B  $clear
patch_connect spare_c1_r4_aoi21/Y  $overwritten_kept
patch_connect spare_c1_r4_ao22/A1  $overwritten_kept
patch_connect spare_c1_r4_ao22/A2  $reset_n
patch_connect spare_c1_r4_ao22/Y   $overwritten_next
patch_connect spare_c1_r4_sdfh/D   $overwritten_next
patch_connect spare_c1_r4_sdfh/CLK $clock_leaf
patch_connect spare_c1_r4_sdfh/QN  $overwritten_n

# READ DATA BIT 14
# The OAI22 before hold_rdata[14] reads bit 14 low through B1 or B2 while an
# access is held. B2 now also goes low for word 4 with overwritten set, and
# B1 is low for every word below 6, so bit 14 reads overwritten there.
patch_connect spare_c0_r4_ao22/A1  $rdata14_others
patch_connect spare_c0_r4_ao22/A2  $word4_n
patch_connect spare_c0_r4_ao22/B1  $rdata14_others
patch_connect spare_c0_r4_ao22/B2  $overwritten_n
patch_connect spare_c0_r4_ao22/Y   $rdata14_n
patch_connect _088905_/B2          $rdata14_n
