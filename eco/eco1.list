# change 1 ECO list, written by eco/eco1_list.py from the patched synthesis
# cell NAME MASTER SYNTHESIZED_AS
# pin CELL PIN KIND VALUE (new: a net the ECO makes; pin: a release cell's output; port; clock)
cell u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_
cell u_parser/u_output/_2903_ OA21x2_ASAP7_75t_R u_parser/u_output/_2903_
cell u_parser/u_output/_2901_ OA211x2_ASAP7_75t_R u_parser/u_output/_2901_
cell u_parser/u_output/_2900_ AO21x1_ASAP7_75t_R u_parser/u_output/_2900_
cell u_parser/u_output/_2898_ NAND2x1_ASAP7_75t_R u_parser/u_output/_2898_
cell u_parser/u_output/_2899_ OR2x2_ASAP7_75t_R u_parser/u_output/_2899_
cell u_parser/u_output/_2902_ NOR2x1_ASAP7_75t_R u_parser/u_output/_2902_
cell u_parser/u_output/pending_irq_q[5]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L u_parser/u_output/pending_irq_q[5]$_SDFFE_PP0P_
cell u_parser/u_output/_2788_ OA211x2_ASAP7_75t_R u_parser/u_output/_2788_
cell u_parser/u_output/_2787_ AO21x1_ASAP7_75t_R u_parser/u_output/_2787_
cell u_parser/u_output/_2785_ NAND2x1_ASAP7_75t_R u_parser/u_output/_2785_
cell u_parser/u_output/_2786_ OR3x1_ASAP7_75t_R u_parser/u_output/_2786_
cell u_status/lock_last[0]$_DFF_P_ SDFHx1_ASAP7_75t_L u_status/lock_last[0]$_DFF_P_
cell u_status/lock_last[1]$_DFF_P_ SDFHx1_ASAP7_75t_L u_status/lock_last[1]$_DFF_P_
cell u_status/lock_last[2]$_DFF_P_ SDFHx1_ASAP7_75t_L u_status/lock_last[2]$_DFF_P_
cell u_status/lock_last[3]$_DFF_P_ SDFHx1_ASAP7_75t_L u_status/lock_last[3]$_DFF_P_
cell u_status/eco1_1652 INVx1_ASAP7_75t_R u_status/_1652_
cell u_status/eco1_1653 INVx1_ASAP7_75t_R u_status/_1653_
cell u_status/eco1_1654 OAI22x1_ASAP7_75t_R u_status/_1654_
cell u_status/eco1_1655 AO221x1_ASAP7_75t_R u_status/_1655_
cell u_status/eco1_irq_term AO21x1_ASAP7_75t_R u_status/_1656_ pins B1 and B2
cell u_parser/u_output/_1606_ INVx1_ASAP7_75t_R u_parser/u_output/_1606_
pin u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_ CLK clock clk_q
pin u_parser/u_output/_2901_ A1 pin u_parser/u_packets/_11827_/Y
pin u_parser/u_output/_2901_ A2 pin u_parser/u_output/_2633_/Y
pin u_parser/u_output/_2898_ A new eco1_u_parser_u_output__0087
pin u_parser/u_output/_2898_ B pin u_parser/u_output/_2660_/Y
pin u_parser/u_output/_2898_ Y new eco1_u_parser_u_output__1284
pin u_parser/u_output/_2900_ A1 new eco1_u_parser_u_output__1284
pin u_parser/u_output/_2899_ A pin u_parser/u_packets/_11875_/Y
pin u_parser/u_output/_2899_ B pin u_parser/u_output/_2660_/Y
pin u_parser/u_output/_2899_ Y new eco1_u_parser_u_output__1285
pin u_parser/u_output/_2900_ A2 new eco1_u_parser_u_output__1285
pin u_parser/u_output/_2900_ B pin u_parser/u_output/_2665_/Y
pin u_parser/u_output/_2900_ Y new eco1_u_parser_u_output__1286
pin u_parser/u_output/_2901_ B new eco1_u_parser_u_output__1286
pin u_parser/u_output/_2901_ C pin u_parser/u_packets/_07727_/Y
pin u_parser/u_output/_2901_ Y new eco1_u_parser_u_output__1287
pin u_parser/u_output/_2903_ A1 new eco1_u_parser_u_output__1287
pin u_parser/u_output/_2902_ A pin u_parser/u_packets/_07727_/Y
pin u_parser/u_output/_2902_ B new eco1_u_parser_u_output__0066
pin u_parser/u_output/_2902_ Y new eco1_u_parser_u_output__1288
pin u_parser/u_output/_2903_ A2 new eco1_u_parser_u_output__1288
pin u_parser/u_output/_2903_ B pin u_parser/u_output/_2055_/Y
pin u_parser/u_output/_2903_ Y new eco1_u_parser_u_output__0466
pin u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_ D new eco1_u_parser_u_output__0466
pin u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_ QN new eco1_u_parser_u_output__0066
pin u_parser/u_output/pending_irq_q[5]$_SDFFE_PP0P_ CLK clock clk_q
pin u_parser/u_output/_2788_ A1 pin u_parser/u_packets/_11827_/Y
pin u_parser/u_output/_2788_ A2 pin u_parser/u_output/_2632_/Y
pin u_parser/u_output/_2785_ A new eco1_u_parser_u_output__0087
pin u_parser/u_output/_2785_ B pin u_parser/u_output/_2772_/Y
pin u_parser/u_output/_2785_ Y new eco1_u_parser_u_output__1192
pin u_parser/u_output/_2787_ A1 new eco1_u_parser_u_output__1192
pin u_parser/u_output/_2786_ A pin u_parser/u_packets/_11875_/Y
pin u_parser/u_output/_2786_ B pin u_parser/u_output/_2644_/Y
pin u_parser/u_output/_2786_ C pin u_parser/u_output/_2659_/Y
pin u_parser/u_output/_2786_ Y new eco1_u_parser_u_output__1193
pin u_parser/u_output/_2787_ A2 new eco1_u_parser_u_output__1193
pin u_parser/u_output/_2787_ B pin u_parser/u_output/_2780_/Y
pin u_parser/u_output/_2787_ Y new eco1_u_parser_u_output__1194
pin u_parser/u_output/_2788_ B new eco1_u_parser_u_output__1194
pin u_parser/u_output/_2788_ C pin u_parser/u_output/_2055_/Y
pin u_parser/u_output/_2788_ Y new eco1_u_parser_u_output__1195
pin u_parser/u_output/pending_irq_q[5]$_SDFFE_PP0P_ D new eco1_u_parser_u_output__1195
pin u_parser/u_output/pending_irq_q[5]$_SDFFE_PP0P_ QN new eco1_u_parser_u_output__0087
pin u_status/lock_last[0]$_DFF_P_ CLK clock clk_q
pin u_status/lock_last[0]$_DFF_P_ D port st_lock[0]
pin u_status/lock_last[0]$_DFF_P_ QN new eco1_u_status__0121
pin u_status/lock_last[1]$_DFF_P_ CLK clock clk_q
pin u_status/lock_last[1]$_DFF_P_ D port st_lock[1]
pin u_status/lock_last[1]$_DFF_P_ QN new eco1_u_status__0123
pin u_status/lock_last[2]$_DFF_P_ CLK clock clk_q
pin u_status/lock_last[2]$_DFF_P_ D port st_lock[2]
pin u_status/lock_last[2]$_DFF_P_ QN new eco1_u_status__0122
pin u_status/lock_last[3]$_DFF_P_ CLK clock clk_q
pin u_status/lock_last[3]$_DFF_P_ D port st_lock[3]
pin u_status/lock_last[3]$_DFF_P_ QN new eco1_u_status__0172
pin u_status/eco1_1652 A new eco1_u_status__0121
pin u_status/eco1_1652 Y new eco1_u_status__0378
pin u_status/eco1_1653 A new eco1_u_status__0172
pin u_status/eco1_1653 Y new eco1_u_status__0379
pin u_status/eco1_1654 A1 port st_lock[2]
pin u_status/eco1_1654 A2 new eco1_u_status__0122
pin u_status/eco1_1654 B1 new eco1_u_status__0123
pin u_status/eco1_1654 B2 port st_lock[1]
pin u_status/eco1_1654 Y new eco1_u_status__0380
pin u_status/eco1_1655 A1 pin u_status/st_lock[0]$_SDFF_PP0_/QN
pin u_status/eco1_1655 A2 new eco1_u_status__0378
pin u_status/eco1_1655 B1 new eco1_u_status__0379
pin u_status/eco1_1655 B2 pin u_status/st_lock[3]$_SDFF_PP0_/QN
pin u_status/eco1_1655 C new eco1_u_status__0380
pin u_status/eco1_1655 Y new eco1_u_status__0381
pin u_status/eco1_irq_term A1 new eco1_u_status__0381
pin u_parser/u_output/_1606_ A new eco1_u_parser_u_output__0066
pin u_parser/u_output/_1606_ Y new eco1_irq_enable_5
pin u_status/eco1_irq_term A2 new eco1_irq_enable_5
pin u_status/eco1_irq_term B pin u_status/_1806_/Y
pin u_status/eco1_irq_term Y new eco1_irq_event
pin u_status/_1807_ B new eco1_irq_event
