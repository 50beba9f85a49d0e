run,level,stage,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,record
r01,ibuf_port,synthesis,c439a87,-563,-1134023,,,,88848,13023,r01_first_synthesis.rst
r01,ibuf_top,synthesis,c439a87,-962,-3849783,,,,102951,68908,r01_first_synthesis.rst
r02,ibuf_port,place,0798878,-224.1,-49713.6,0,,,60920,12767,r02_partition_repair.rst
r02b,ibuf_port,place+repair,0798878,-36.8,-3975.6,0,,,60920,12951,r02_partition_repair.rst
r03,ibuf_top,place,0ca3836,-1664.7,-4894293.9,0,,,90156,168859,r03_top_spread.rst
r03b,ibuf_top,place (regions),0ca3836,,,,,,90156,,r03_top_spread.rst
r04,ibuf_port,place+repair,830557d,10.9,0,0,,,72426,15631,r04_partition_closure.rst
r05,ibuf_top,bufmgr bench,4bcc65d,,,,,,,,r05_write_priority.rst
r06,ibuf_port,place+repair,8549c6f,-18.4,,0,,,84224,18118,r06_clean_build.rst
r06,ibuf_top,place+repair,8549c6f,-269.4,,0,,,93030,197815,r06_clean_build.rst
r07,ibuf_port,place+repair,bebeb55,-61.2,,0,,,84961,18183,r07_walker_queue.rst
r07,ibuf_top,place+repair,bebeb55,-300.1,,0,,,95843,198324,r07_walker_queue.rst
r08,ibuf_port,route+eco (391 rows),d6ac70f,-16.4,-796.9,1.1,0,0,111195,20151,r08_first_routes.rst
r08,ibuf_top,global route (1105.6 um die),d2805c3,,,,24% of die,,,,r08_first_routes.rst
r08,ibuf_top,global route (1166.1 um die),d6ac70f,,,,12% of die,,,,r08_first_routes.rst
r08,ibuf_top,detailed route pass 2,f5f3f37,,,,,781774,,,r08_first_routes.rst
r09,ibuf_port,place+repair,00b916c,-2.6,-7.5,0,,,,18660,r09_signoff.rst
r09,ibuf_port,cts,00b916c,-27.7,-2192.0,-9.0,,,,19637,r09_signoff.rst
r09,ibuf_port,global route,00b916c,-24.7,-2018.3,0.2,8 edges,,,19785,r09_signoff.rst
r09,ibuf_port,route,00b916c,-10.6,-149.2,-76.8,,0,,19785,r09_signoff.rst
r09,ibuf_port,eco,00b916c,-11.8,-571.0,0.9,,0,107077,20134,r09_signoff.rst
r10,ibuf_top,synthesis,a5d63e1,,,,,,98670,,r10_allocator.rst
r10,ibuf_port,eco,6a4ea98,-9.6,-362.3,-13.7,,0,,20063,r10_allocator.rst
r10,ibuf_top,global route (trial die 1278.4 x 319.6),a5d63e1,-489.8,,-23.0,30079,,,,r10_allocator.rst
r11,ibuf_top,global route (macros turned over),7377283,-405.3,,-4.9,15277,,,,r11_macro_orientation.rst
r11,ibuf_top,detailed route (trial A),7377283,,,,,3045,,,r11_macro_orientation.rst
r11,ibuf_top,eco (trial A),7377283,-210.9,,0.0,,3037,,209732,r11_macro_orientation.rst
r11,ibuf_top,detailed route (trial E),7377283,,,,,1162,,,r11_macro_orientation.rst
r11,ibuf_port,eco (OA22 scan muxes),14d3656,-6.5,-39.9,5.6,,0,87458,19885,r11_macro_orientation.rst
r11,ibuf_top,synthesis,14d3656,,,,,,99404,69061,r11_macro_orientation.rst
r11,ibuf_top,place+repair,14d3656,-322.0,-55878.3,,,,,,r11_macro_orientation.rst
r11,ibuf_top,global route,14d3656,-493.5,-1176353.4,-5.8,,,,,r11_macro_orientation.rst
r11,ibuf_top,eco (global route estimates),14d3656,-345.5,-375740.3,5.2,,1438,,209732,r11_macro_orientation.rst
r12,ibuf_top,place+repair (priced; placed database of r11),14d3656,-277.3,-7441.5,,,,,205649,r12_repair_price.rst
r12,ibuf_top,place+repair (reset copies),dc598ce,2.7,0.0,,,,,205772,r12_repair_price.rst
r12,ibuf_top,synthesis,3967c03,,,,,,99881,,r12_repair_price.rst
r12,ibuf_top,place+repair (density 0.75),3967c03,-33.6,-469.0,,,,,,r12_repair_price.rst
r12,ibuf_top,place+repair (density 0.60 high effort),7bb2bdb,-14.5,-187.0,,,,,,r12_repair_price.rst
r12,ibuf_top,cts,7bb2bdb,-94.8,-21857.1,1.2,,,,,r12_repair_price.rst
r12,ibuf_top,global route,7bb2bdb,-392.1,-814199.1,-72.1,,,,,r12_repair_price.rst
r12,ibuf_top,eco (global route estimates),7bb2bdb,-172.9,-118465.6,0.0,,2413,,211088,r12_repair_price.rst
r13,ibuf_top,place+repair (cluster on the row's bottom; 6 threads),93657ed,-36.8,,,,,,,r13_cluster_strip.rst
r13,ibuf_top,route (cluster on the row's bottom; 6 threads),93657ed,,,,,2028,,,r13_cluster_strip.rst
r13,ibuf_top,place+repair,93657ed,-49.0,-4426.0,,,,,205672,r13_cluster_strip.rst
r13,ibuf_top,cts,93657ed,-104.0,-17782.0,1.9,,,,,r13_cluster_strip.rst
r13,ibuf_top,global route,93657ed,-282.8,-407637.4,-0.3,,,,,r13_cluster_strip.rst
r13,ibuf_top,route,93657ed,-286.4,-291784.2,5.6,,609,,,r13_cluster_strip.rst
r13,ibuf_top,eco (repaired on global route estimates),93657ed,-123.6,-44560.7,-1.3,,0,,210248,r13_cluster_strip.rst
r14,ibuf_top,eco (second round on the extracted wires of the closed route),6265b56,-97.0,-47177.9,4.7,,0,,210255,r14_routed_repair.rst
r15,ibuf_port,eco (input-port buffers held through repair),3c2214e,-8.1,-20.3,4.2,,0,87458,19880,r15_route_closing.rst
r15,ibuf_top,eco (flow mode with scan_clk on the rx_clk pins; nets in violations routed again),3c2214e,-98.9,-41232.9,5.0,,0,,212776,r15_route_closing.rst
r15,ibuf_top,eco (as above with the scan ports bounded in the flow mode; not committed),3c2214e,-227.5,-48189.0,4.2,,0,,209608,r15_route_closing.rst
r15,ibuf_top,place+repair (flow mode of run r14),e846642,-49.0,-4426.0,,,,,,r15_route_closing.rst
r15,ibuf_top,tree,e846642,-110.3,-21803.8,3.9,,,,207337,r15_route_closing.rst
r15,ibuf_top,global route,e846642,-391.2,-429359.2,-5.6,,,,208311,r15_route_closing.rst
r15,ibuf_top,route,e846642,-402.1,-328066.8,0.2,,506,,208311,r15_route_closing.rst
r15,ibuf_top,eco (nets in violations routed again),e846642,-154.2,-92002.5,-7.4,,0,,211685,r15_route_closing.rst
r16,ibuf_top,eco + slew repair on the read-back extraction (trial; not committed),e846642,-154.2,,-11.3,,0,,,r16_top_checks.rst
r16,ibuf_top,eco + slew and hold repair on the read-back extraction (trial; not committed),e846642,-154.1,,-10.6,,0,,,r16_top_checks.rst
r16,ibuf_top,eco with the extraction read back and a last slew and hold repair (trial; not committed),e846642,-154.5,-92117.3,-21.9,,0,,211819,r16_top_checks.rst
r16,ibuf_top,synthesis (read crossbar unmasked; branch),fd8cf06,-72,,,,,98607,,r16_top_checks.rst
r16,ibuf_top,place (read crossbar unmasked; branch),fd8cf06,3.2,0.0,,,,,205810,r16_top_checks.rst
r16,ibuf_top,tree (read crossbar unmasked; branch),fd8cf06,-89.5,-22332.5,2.0,,,,206597,r16_top_checks.rst
r16,ibuf_top,global route (read crossbar unmasked; branch),fd8cf06,-492.2,-590745.3,0.8,,,,207344,r16_top_checks.rst
r16,ibuf_top,route (read crossbar unmasked; branch),fd8cf06,-488.0,-455640.4,3.1,,2983,,207344,r16_top_checks.rst
r16,ibuf_top,eco (read crossbar unmasked; branch; route not closed),fd8cf06,-124.8,-70415.2,5.8,,37,,210964,r16_top_checks.rst
r17,ibuf_port,place (own repair price),402b664,-43.4,-2518.6,,,,88689,18995,r17_fault_round.rst
r17,ibuf_port,place (price 20; trial),7f02ab7,-16.9,,,,,88689,19227,r17_fault_round.rst
r17,ibuf_port,eco (price 20; trial),7f02ab7,-21.4,-265.9,4.9,,0,88689,,r17_fault_round.rst
r17,ibuf_port,place,7c20f39,11.7,0.0,,,,88689,19031,r17_fault_round.rst
r17,ibuf_port,tree,7c20f39,0.3,0.0,5.4,,,,19929,r17_fault_round.rst
r17,ibuf_port,global route,7c20f39,-4.0,-4.0,4.7,,,,20253,r17_fault_round.rst
r17,ibuf_port,route,7c20f39,3.9,0.0,-34.4,,0,,20253,r17_fault_round.rst
r17,ibuf_port,eco,7c20f39,4.8,0.0,4.9,,0,,20255,r17_fault_round.rst
r17,ibuf_top,place (one release register; trial),21ec7f6,-144.7,-10586.3,,,,,,r17_fault_round.rst
r17,ibuf_top,place,7c20f39,-0.6,-0.6,,,,103177,206573,r17_fault_round.rst
r17,ibuf_top,tree,7c20f39,-104.9,-19681.2,-18.3,,,,208143,r17_fault_round.rst
r17,ibuf_top,global route,7c20f39,-385.1,-558959.2,-1.6,,,,209266,r17_fault_round.rst
r17,ibuf_top,route,7c20f39,-379.0,-392824.8,4.1,,1414,,209266,r17_fault_round.rst
r17,ibuf_top,eco,7c20f39,-191.6,-65779.7,0.8,,0,,212594,r17_fault_round.rst
r18,ibuf_top,place,22866ff,-23.8,-1696.4,,,,103013,206301,r18_layout_round.rst
r18,ibuf_top,tree,22866ff,-96.7,-19976.2,3.4,,,,207825,r18_layout_round.rst
r18,ibuf_top,global route,22866ff,-430.3,-490025.4,-3.4,,,,208882,r18_layout_round.rst
r18,ibuf_top,route,22866ff,-402.5,-402553.6,3.2,,1831,,208882,r18_layout_round.rst
r18,ibuf_top,eco,22866ff,-105.3,-78756.7,4.1,,0,,213236,r18_layout_round.rst
r19a,ibuf_top,place,7e7cbe7,-22.6,-692.7,,,,103013,206725,r19_layout_round.rst
r19a,ibuf_top,tree (SRAM tree aimed at -90 ps),7e7cbe7,-147.7,-31683.6,2.3,,,,207865,r19_layout_round.rst
r19a,ibuf_top,global route,7e7cbe7,-289.3,-473163.5,2.4,18770,,,208959,r19_layout_round.rst
r19a,ibuf_top,route,7e7cbe7,-274.4,-329990.5,5.7,,8562,,208959,r19_layout_round.rst
r19b,ibuf_top,tree (SRAM tree aimed at -60 ps),665c2cc,-114.4,-25379.0,2.6,,,,206459,r19_layout_round.rst
r19b,ibuf_top,global route,665c2cc,-497.1,-990117.7,-11.1,,,,207746,r19_layout_round.rst
r19c,ibuf_top,tree (SRAM tree aimed at -50 ps),e88eb53,-108.7,-25823.3,2.6,,,,206617,r19_layout_round.rst
r19c,ibuf_top,global route,e88eb53,-476.8,-733322.7,-2.1,,,,207807,r19_layout_round.rst
r19c,ibuf_top,route,e88eb53,-501.5,-531184.9,0.9,,2904,,207807,r19_layout_round.rst
r19 trial,ibuf_top,global route (flow of run r18 again; commit 22866ff),22866ff,-430.3,,-3.4,17684,,,,r19_layout_round.rst
r19 trial,ibuf_top,route (flow of run r18 again),22866ff,,,,,1831,,,r19_layout_round.rst
r19 trial,ibuf_top,global route (r19c with half density over the buffer manager's strip),e88eb53,-466.6,,0.2,9290,,,,r19_layout_round.rst
r19d,ibuf_top,place,471ac0f,-10.0,-91.1,,,,103013,206531,r19_layout_round.rst
r19d,ibuf_top,tree,471ac0f,-118.2,-14281.8,1.0,,,,206426,r19_layout_round.rst
r19d,ibuf_top,global route,471ac0f,-827.2,-640551.0,-0.8,14027,,,207191,r19_layout_round.rst
r19d,ibuf_top,route,471ac0f,-741.2,-500827.7,4.7,,1513,,207191,r19_layout_round.rst
r19d,ibuf_top,eco,471ac0f,-135.8,-50844.2,5.5,,0,,210018,r19_layout_round.rst
r20,ibuf_top,eco (every clock driver moved off macro sides; on r19d's route),f558e0c,-133.2,-53839.3,2.4,,0,,210021,r20_layout_round.rst
r21,ibuf_top,eco (r19d's and one buffer by name; on r19d's route; not committed),e538bcd,-136.2,-48700.3,4.8,,0,,210018,r20_layout_round.rst
r22,ibuf_top,tree,4b4f88e,-116.7,-16311.3,1.0,,,,206333,r20_layout_round.rst
r22,ibuf_top,global route,4b4f88e,-667.7,-621435.4,0.3,13671,,,207190,r20_layout_round.rst
r22,ibuf_top,route,4b4f88e,-577.5,-510816.5,4.3,,888,,207190,r20_layout_round.rst
r22,ibuf_top,eco,4b4f88e,-156.0,-55658.1,4.1,,0,,209675,r20_layout_round.rst
r23,ibuf_top,tree (moved cells held in legalization; not committed),4b4f88e,-124.1,-22637.5,0.9,,,,,r20_layout_round.rst
r23,ibuf_top,global route,4b4f88e,-724.2,,,14827,,,,r20_layout_round.rst
r23,ibuf_top,route,4b4f88e,-655.9,,,,2951,,,r20_layout_round.rst
