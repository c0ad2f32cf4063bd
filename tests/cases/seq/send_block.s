# test: send_block
# enable: 01
# Three words to compare channel 3, which the router holds back at first.
        li   s0, IO
        li   t0, 0x123456
        sw   t0, SEND_TIME(s0)
        li   t1, 0x654321
        sw   t1, SEND_ANGLE(s0)
        li   t2, 0x301
        sw   t2, SEND(s0)
        addi t2, t2, 1
        sw   t2, SEND(s0)
        addi t2, t2, 1
        sw   t2, SEND(s0)
        ebreak
