int unsigned passed = 0;
int unsigned failed = 0;

task automatic check(input bit condition, input string what);
    if (condition)
        passed++;
    else begin
        failed++;
        if (failed <= 30)
            $display("FAIL at %0t ps: %s", $time, what);
    end
endtask
