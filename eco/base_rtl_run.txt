New tests on the base RTL, from make eco-base

apb_regs unit test: FAIL, as expected
    20950 ns: stop_req[1] fell with STOP_REQ[1] still 1
    20950 ns: stop_ack[1] is 0 while domain 1 is stopped
    20970 ns: stop_ack[1] is 0 while domain 1 is stopped
    20990 ns: stop_ack[1] is 0 while domain 1 is stopped
    21010 ns: stop_ack[1] is 0 while domain 1 is stopped
    21030 ns: stop_ack[1] is 0 while domain 1 is stopped
    21050 ns: stop_ack[1] is 0 while domain 1 is stopped
    21110 ns: read 030: 00000000, expected 00000002
acceptance test, seed 1: FAIL, as expected
    ERROR 188541.7 ns: first read of 0x030 after presetn: 0x00000000, expected 0x00000001
    ERROR 196531.7 ns: stop_ack[0] not 1 after 400 pclk cycles
    ERROR 197331.7 ns: stop_ack[0] not 1 after presetn
    ERROR 197991.7 ns: request pin 0 fell with its STOP_REQ bit still 1
    ERROR 198121.7 ns: first read of 0x030 after presetn: 0x00000000, expected 0x00000001
    ERROR 206111.7 ns: stop_ack[0] not 1 after 400 pclk cycles
    ERROR 206911.7 ns: stop_ack[0] not 1 after presetn
    ERROR 207771.7 ns: request pin 0 fell with its STOP_REQ bit still 1
    ERROR 207881.7 ns: first read of 0x030 after presetn: 0x00000000, expected 0x00000001
    ERROR 208671.7 ns: stop_ack[0] not 1 after presetn
    ERROR 208671.7 ns: domain 0 restarted across presetn
    ERROR 209411.7 ns: request pin 0 fell with its STOP_REQ bit still 1
four-state reset check: FAIL, as expected
    ERROR 64650.0 ns: stop_ack 000 after presetn in a dec stop, expected 100
    ERROR: tests/xcheck/xcheck_tb.sv:257: XCHECK FAIL: 1 errors
four-state power-on without the overlap: FAIL, as expected
    xcheck without overlap: STOP_REQ 0x00000000, request pins 000, stop_ack 000, pslverr 0
    ERROR: tests/xcheck/xcheck_tb.sv:193: XCHECK WITHOUT OVERLAP FAIL: the stop state is known after a power-on without the overlap
bench run stops: FAIL, as expected
    stops        FAIL  ERROR 489895.3 ns: read 0x030 = 0x00000000, expected 0x00000004 (mask 0xffffffff) ERROR 490894.3 ns: stop_ack 000 after presetn in a dec stop, expected 100 
clock_control unit test: PASS (clock_control is not changed)
