=====================
Teesta-FPF block plan
=====================

Teesta-FPF finds flying pixels in an iToF depth frame and repairs them. It sits
behind the depth engine and takes each frame as a burst of 64-bit stream beats.
Every pixel is back-projected through its calibrated ray, a plane is fitted to
each 3x3 neighbourhood, and a pixel whose neighbourhood is not planar, or is
seen at a grazing angle, is flagged. A flagged pixel snaps to the nearer of two
depth clusters among its neighbours, or is invalidated.

The block is one flat level, ``teesta_fpf``, on ASAP7 at 1.35 GHz with 16
``fakeram_256x64`` macros. What is seen at the ports and registers is in the
interface specification (Teesta-FPF interface). This document gives the
function bit-exactly, the pipeline, the memories, the clocks and resets, and the
floorplan, clock and power plans. The reference model under ``model/``
implements the function section and is the golden source for the testbench.

Function
========

Frame geometry
--------------

A frame is ``WIDTH`` x ``HEIGHT`` pixels, with ``WIDTH`` a multiple of 4 from 8
to 1024 and ``HEIGHT`` from 3 to 768, both taken from the configuration
snapshot at the start of the frame. Pixel (x, y) has column x and row y, both
counted from 0 at the top left. Depths are unsigned 16-bit values, and depth 0
means no return.

A pixel is interior when 1 <= x <= WIDTH-2 and 1 <= y <= HEIGHT-2. Every other
pixel is a border pixel. Border pixels leave unchanged with class 3.

Each output sample carries a 2-bit class:

===== ============= ===========================================
Class Name          Output depth
===== ============= ===========================================
0     kept          input depth
1     snapped       mean of the chosen cluster
2     invalidated   0
3     not classified input depth (border, or centre depth 0)
===== ============= ===========================================

Rays
----

The calibration grid holds 33 x 25 rays, one for every 32nd column and row
(grid point (gx, gy) belongs to pixel (32 gx, 32 gy)). A ray has three signed
16-bit components (rx, ry, rz) in Q1.14, so 16384 stands for 1.0. Rays are
meant to be unit vectors, so that the depth is the range along the ray.

The ray of pixel (x, y) is interpolated bilinearly from the four grid points
around it. With ``gx = x >> 5``, ``fx = x & 31``, ``gy = y >> 5`` and
``fy = y & 31``, and G[gy][gx] one component of a grid ray, each component is::

    left  = G[gy][gx]   * (32 - fy) + G[gy+1][gx]   * fy
    right = G[gy][gx+1] * (32 - fy) + G[gy+1][gx+1] * fy
    r     = (left * (32 - fx) + right * fx + 512) >> 10

All shifts in this document are arithmetic (floor) shifts. The result always
fits in 16 signed bits. Column 1023 uses grid column 32 and row 767 uses grid
row 24, so the grid covers the largest frame exactly.

Back-projection
---------------

The point of a pixel with depth d and ray r is::

    P = sat16((d * r + 16384) >> 15)        for each of X, Y, Z

where ``sat16`` clamps to [-32768, 32767]. One unit of P is two units of depth,
which keeps a 16-bit depth along a unit ray inside 16 signed bits. A pixel with
depth 0 has no point, and its P is not used.

Window
------

The window of pixel (x, y) holds the nine pixels (x+i, y+j) for i, j in
{-1, 0, 1}. The centre c is (x, y). A window point is valid when its depth is
not 0. N is the number of valid points, the centre included, so 1 <= N <= 9 for
a centre with depth above 0.

An interior pixel with centre depth 0 leaves with depth 0 and class 3. For every
other interior pixel the planarity test below decides whether it is flagged.

Covariance
----------

For each valid neighbour k (the eight points other than the centre) the offset
from the centre is::

    o_k = P_k - P_c                         for each of X, Y, Z

An offset that does not fit in 12 signed bits ([-2048, 2047]) in any component
sets the overflow flag, and the pixel is flagged whatever its plane. The
covariance below is then computed from the low 12 bits of each offset, and its
value no longer matters.

Invalid neighbours contribute nothing. With the sums taken over the valid
neighbours::

    s_i  = sum o_k,i                                  i in {x, y, z}
    S_ij = sum o_k,i * o_k,j                          i <= j
    C_ij = N * S_ij - s_i * s_j

C is N^2 times the covariance matrix of the valid points. Each S_ij fits in 27
signed bits and each C_ij in 31.

Plane fit
---------

C is brought to 16 bits with one shared exponent. e1 is the smallest value from
0 to 16 for which every ``C_ij >> e1`` lies in [-32768, 32767], and
``c_ij = C_ij >> e1``. The adjugate of the symmetric matrix c is::

    A_xx = c_yy * c_zz - c_yz * c_yz
    A_yy = c_xx * c_zz - c_xz * c_xz
    A_zz = c_xx * c_yy - c_xy * c_xy
    A_xy = c_xz * c_yz - c_xy * c_zz
    A_xz = c_xy * c_yz - c_xz * c_yy
    A_yz = c_xy * c_xz - c_xx * c_yz

Each A fits in 33 signed bits. The products are full 16 x 16 and
the differences are 33 bits wide. A is brought to 16 bits in the same way: e2 is
the smallest value from 0 to 17 for which every ``A_ij >> e2`` lies in
[-32768, 32767], and ``a_ij = A_ij >> e2``. Then::

    D = c_xx * a_xx + c_xy * a_xy + c_xz * a_xz       (det(c) / 2^e2)
    T = a_xx + a_yy + a_zz                            (trace of the adjugate)

The normal is the column of a with the largest diagonal element. With k the
first of x, y, z for which a_kk is largest, n = (a_xk, a_yk, a_zk). When a_kk
is 0 or below, the points are collinear or fewer than three and the normal is
degenerate.

Classification
--------------

The residual test compares the smallest eigenvalue of the covariance,
estimated as det / trace(adj), with the threshold ``TAU``. Because C carries a
factor N^2, the threshold is scaled by N^2 from a nine-entry table that the
core fills from ``TAU`` at each frame start. The pixel fails the residual test
when::

    (D << e1) > TAU * N^2 * T

in exact integer arithmetic. ``TAU`` is therefore in squared point units.

The grazing test uses the centre point P = P_c instead of its ray. With unit
rays the two have the same direction for any depth above 0, so no ray needs to
be stored::

    dot = n_x * P_x + n_y * P_y + n_z * P_z
    nn  = n_x^2 + n_y^2 + n_z^2
    pp  = P_x^2 + P_y^2 + P_z^2

Each of ``abs(dot)``, ``nn`` and ``pp`` is reduced to 16 unsigned bits by its
own right shift: for a value v, ``sv = max(0, bitlength(v) - 16)`` and
``vm = v >> sv``. Then::

    lhs = dm * dm                       scale 2^(2 sd)
    t   = (COS2 * pm) >> 16
    rhs = t * nm                        scale 2^(sn + sp)

The pixel fails the grazing test when ``lhs * 2^(2 sd) < rhs * 2^(sn + sp)``,
evaluated exactly by shifting the side with the smaller scale left by the
difference. ``COS2`` is cos^2 of the largest allowed angle between the ray and
the normal, in Q0.16. For a limit of 10 degrees between the ray and the plane,
the angle to the normal is 80 degrees and ``COS2`` is
round(65536 x cos^2 80) = 1976.

A pixel is flagged when any of these holds:

- N is below 3,
- an offset overflowed 12 bits,
- the normal is degenerate,
- the grazing test fails,
- the residual test fails.

A pixel that is not flagged leaves with its depth and class 0.

Cluster and snap
----------------

A flagged pixel is repaired from its valid neighbours (the eight points other
than the centre with depth above 0). With lo and hi the smallest and largest of
their depths and ``mid = (lo + hi) >> 1``, the foreground cluster holds the
depths at or below mid and the background cluster those above it. Each cluster
has a count n (0 to 8) and a sum s (up to 19 bits). Its mean uses a reciprocal
table, R[1] = 65536 and R[n] = floor(65536 / n) for n from 2 to 8::

    mean = (s * R[n] + 32768) >> 16

A cluster has support when its count is at least ``max(1, MIN_SUPPORT)``. With
the centre depth d_c, the distance to a cluster is ``abs(d_c - mean)``. The
pixel snaps to the mean of the nearer supported cluster (the foreground on a
tie) and leaves with class 1. When neither cluster has support the pixel leaves
with depth 0 and class 2.

Example: neighbours 1500, 1502, 1498, 8500, 8510, 8490, 0, 0 and a centre of
5000. lo = 1498, hi = 8510, mid = 5004. The foreground has three points with
mean 1500 and the background three with mean 8500. The distances are 3500 and
3500, so the pixel snaps to the foreground at 1500.
