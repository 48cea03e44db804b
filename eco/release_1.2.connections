# instance pin net-now net-after, on release 1.1's final top; a net that the database lacks is made
# size refused apart from the address: ahb_hsize[2] | ahb_hsize[1] & ahb_hsize[0] | ahb_hwrite & !ahb_hsize[1]
spare_1_ao32_0 A1 spare_1_low net390
spare_1_ao32_0 A2 spare_1_low _018481_
spare_1_ao32_0 A3 spare_1_low _018481_
spare_1_ao32_0 B1 spare_1_low net385
spare_1_ao32_0 B2 spare_1_low net384
spare_1_ao32_0 Y - eco_refuse_size
_062138_ A net384 eco_refuse_size
_062138_ C _018481_ eco_refuse_size

# ahb_haddr[0] refused for halfword and word: ahb_haddr[0] & (ahb_hsize[1] | ahb_hsize[0])
spare_1_oa21_0 A1 spare_1_low net385
spare_1_oa21_0 A2 spare_1_low net384
spare_1_oa21_0 B spare_1_low net374
spare_1_oa21_0 Y - eco_refuse_address0
_062140_ D net374 eco_refuse_address0

# ahb_haddr[1] refused for word: ahb_haddr[1] & ahb_hsize[1]
spare_1_and2_0 A spare_1_low net375
spare_1_and2_0 B spare_1_low net385
spare_1_and2_0 Y - eco_refuse_address1
_062139_ A net375 eco_refuse_address1
