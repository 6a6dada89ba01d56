// Prints model results for the arithmetic check script
module bem_model_selftest;
  import bem_model_pkg::*;

  initial begin
    bem_model model = new();
    bem_burst b;
    longint oi, oq;
    int seed = 7;

    for (int k = 0; k < 64; k++) $display("TABLE %0d %0d", k, nco_table(k));

    for (int k = 0; k < 2000; k++) begin
      longint x[4];
      longint mu = $urandom_range(1023);
      foreach (x[j]) x[j] = (k < 500) ? ($urandom_range(1) ? 32767 : -32768) : longint'($urandom_range(65535)) - 32768;
      $display("FARROW %0d %0d %0d %0d %0d %0d", x[0], x[1], x[2], x[3], mu, farrow(x[0], x[1], x[2], x[3], mu));
    end

    for (int k = 0; k < 2000; k++) begin
      longint fi = longint'($urandom_range(65535)) - 32768;
      longint fq = longint'($urandom_range(65535)) - 32768;
      int index = $urandom_range(255);
      longint gain = $urandom_range(4095);
      mixer(fi, fq, nco_sin((index + 64) & 255), nco_sin(index), gain, oi, oq);
      $display("MIXER %0d %0d %0d %0d %0d %0d", fi, fq, index, gain, oi, oq);
    end

    for (int k = 0; k < 1024; k++) begin
      model.wave[k] = $urandom;
      $display("WAVE %0d %0d", k, model.wave[k]);
    end
    for (int t = 0; t < 6; t++) begin
      b = new();
      b.start = 1000000;
      b.length = 600;
      b.base = $urandom_range(1023);
      b.remainder = $urandom_range(31);
      b.gain = $urandom_range(4095);
      b.step = (t == 0) ? 1048575 : $urandom_range(1048575, 1);
      b.freq = $urandom_range(24'hFFFFFF);
      b.rate = longint'($urandom_range(65535)) - 32768;
      b.begin_play();
      $display("BURST %0d %0d %0d %0d %0d %0d %0d", b.length, b.base, b.remainder, b.gain, b.step, b.freq, b.rate);
      for (int m = 0; m < b.length; m++) begin
        model.burst_sample(b, oi, oq);
        $display("SAMPLE %0d %0d", oi, oq);
      end
    end
    for (int k = 0; k < 200; k++) begin
      longint sum = longint'($urandom_range(262143)) - 131072;
      int shift = $urandom_range(3);
      $display("COMBINE %0d %0d %0d", sum, shift, combine(sum, shift));
    end
    $display("DONE");
    $finish;
  end
endmodule
