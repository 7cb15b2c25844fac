`timescale 1ns/1ps

module view_index_check #(
    parameter string READ = "",
    parameter int    SIZE = 48,
    parameter int    WIDTH = 1
) (
    input wire clk,
    input wire rst_n,
    input int  index
);

    string   instance_name;
    longint  checked = 0;
    longint  fired = 0;
    realtime first_time = 0.0;
    int      first_value = 0;

    initial begin
        instance_name = $sformatf("%m");
    end

    function automatic void record(input int value);
        if (fired == 0) begin
            first_time = $realtime;
            first_value = value;
            $display("INDEX FIRED %s in %s at %0.3f ns: %0d, array of %0d", READ, instance_name, $realtime, value, SIZE);
        end
        fired++;
    endfunction

    // The index is read combinationally in every cycle, so the value held in the cycle that ends at
    // an edge is judged there. The block runs ahead of the edge's own updates.
    always @(posedge clk) begin
        if (rst_n) begin
            checked++;
            in_range: assert (index >= 0 && index + WIDTH <= SIZE)
                else record(index);
        end
    end

    // the value loaded at the last edge
    final begin
        if (rst_n) begin
            checked++;
            last_in_range: assert (index >= 0 && index + WIDTH <= SIZE)
                else record(index);
        end
        $display("INDEX RESULT %s in %s: %0d checked, %0d out of range, first at %0.3f ns value %0d",
                 READ, instance_name, checked, fired, first_time, first_value);
    end

endmodule

bind upsr_read_sched view_index_check #(.READ("copy_lock[view_index]"), .SIZE($bits(copy_lock)))
    u_check_copy_lock (.clk(clk), .rst_n(rst_n), .index(view_index));
bind upsr_read_sched view_index_check #(.READ("copy_ais[view_index]"), .SIZE($bits(copy_ais)))
    u_check_copy_ais (.clk(clk), .rst_n(rst_n), .index(view_index));
bind upsr_read_sched view_index_check #(.READ("copy_lop[view_index]"), .SIZE($bits(copy_lop)))
    u_check_copy_lop (.clk(clk), .rst_n(rst_n), .index(view_index));
bind upsr_read_sched view_index_check #(.READ("copy_sd[view_index]"), .SIZE($bits(copy_sd)))
    u_check_copy_sd (.clk(clk), .rst_n(rst_n), .index(view_index));
bind upsr_read_sched view_index_check #(.READ("copy_reading[view_index]"), .SIZE($bits(copy_reading)))
    u_check_copy_reading (.clk(clk), .rst_n(rst_n), .index(view_index));

bind upsr_ptr_gen view_index_check #(.READ("j1_seen[view_working]"), .SIZE($bits(j1_seen)))
    u_check_j1_seen_working (.clk(clk), .rst_n(rst_n), .index(view_working));
bind upsr_ptr_gen view_index_check #(.READ("j1_seen[view_protection]"), .SIZE($bits(j1_seen)))
    u_check_j1_seen_protection (.clk(clk), .rst_n(rst_n), .index(view_protection));
bind upsr_ptr_gen view_index_check #(.READ("path_ais[view_index]"), .SIZE($bits(path_ais)))
    u_check_path_ais (.clk(clk), .rst_n(rst_n), .index(view_index));
bind upsr_ptr_gen view_index_check #(.READ("path_event[2*view_index +: 2]"), .SIZE($bits(path_event)), .WIDTH(2))
    u_check_path_event (.clk(clk), .rst_n(rst_n), .index(2 * view_index));
