# A placed band that lies below any layout of the quadrant
set place(utilization) {0.40 0.45}
