009 Chained rebuffer cells after the placed repair
==================================================

The clean-clone CI run of commit e0ba850 placed the retimed texture path and
the opened centre channel. The texture address units now meet, but the
worst path moved into the input unit::

    clk   worst setup slack   -1.033 ns
    TNS   -9.113 ns
    u_input -> u_input    16 endpoints   -1.033 ns
    u_texture.u_address_l0 -> u_texture.u_cache    -0.003 ns

The path is not logic. After a NOR4 and a NAND4 it passes 27
``sg13g2_buf_1`` cells named ``rebuffer*``, each driving the next, about
3 ns in all. The setup repair after placement builds such chains on a side
path and then stops on it. The database held 93 rebuffer cells that another
rebuffer drives.

Three treatments were read on that database, at the slow corner with ideal
clocks:

===========================================  ===========  ===========
Treatment                                    WNS          TNS
===========================================  ===========  ===========
As placed                                    -1.033 ns    -9.113 ns
Chains removed                               -0.222 ns    -2.928 ns
Chains removed, repaired again               -0.804 ns    -2.458 ns
Chains removed, legalized                    -0.251 ns    -3.934 ns
===========================================  ===========  ===========

A second repair built 57 chained cells again. The placement hook now removes
the chains once after its repair and legalizes (run 010).
