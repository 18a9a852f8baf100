table,row,column,value
source,database,,build/top/10_final.odb of the clean clone of d365d49
source,date,,2026-12-26 10:51
source,design,,ime
source,hold_buffers,,8174
class,lane_input,7_cts,2
class,lane_input,8_groute,10
class,lane_input,9b_eco,14
fanout,lane_input,,4
class,lane_output,8_groute,1788
class,lane_output,9b_eco,60
class,port,7_cts,1337
class,port,8_groute,1303
class,port,9b_eco,2
class,scan,7_cts,889
class,scan,8_groute,1439
class,scan,9b_eco,328
fanout,scan,,90
class,sram,7_cts,569
class,sram,8_groute,221
class,sram,9b_eco,79
class,register,7_cts,11
class,register,8_groute,106
class,register,9b_eco,16
chain,1,chains,1485
chain,1,buffers,1485
chain,2,chains,1241
chain,2,buffers,2482
chain,3,chains,467
chain,3,buffers,1401
chain,4,chains,474
chain,4,buffers,1896
chain,5+,chains,176
chain,5+,buffers,910
chain,longest,,8
master,BUFx2_ASAP7_75t_R,,5336
master,BUFx4_ASAP7_75t_R,,2833
master,BUFx2_ASAP7_75t_L,,4
master,BUFx3_ASAP7_75t_L,,1
buffers,port_buffer,,1360
buffers,rebuffer,,11151
buffers,load_slew,,986
buffers,max_length,,193
buffers,hold,,8174
buffers,clock_tree,,458
buffers,clock_pin,,14
feeds,rebuffer,hold,45
feeds,rebuffer,rebuffer,1512
feeds,rebuffer,load_slew,204
feeds,rebuffer,port_buffer,160
feeds,rebuffer,inverter,181
feeds,rebuffer,max_length,3
feeds,port_buffer,hold,636
feeds,max_length,rebuffer,14
feeds,load_slew,load_slew,167
feeds,load_slew,rebuffer,285
feeds,load_slew,max_length,4
feeds,max_length,max_length,1
feeds,load_slew,inverter,25
feeds,max_length,inverter,4
feeds,load_slew,port_buffer,21
feeds,max_length,port_buffer,2
feeds,clock_tree,clock_tree,12
feeds,hold,hold,4331
feeds,hold,rebuffer,17
feeds,hold,inverter,248
feeds,hold,port_buffer,26
